# Lane power grid

source flow/hib_lane/setup.tcl
read_db $::build/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Cell grid
# Metal1 rails along the rows, under TopMetal1 straps at the pitch and
# offset of the top's TopMetal2 straps. The TopMetal1 straps are the lane's
# supply pins.
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch $::strap_pitch -offset $::strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Tables
# Their supply pins run upright on Metal4. Metal5 straps cross them and
# carry their current to the TopMetal1 straps above.
define_pdn_grid -name tables -macro -cells $::sram -grid_over_boundary
add_pdn_stripe -grid tables -layer Metal5 -width 2.2 -pitch 22.68 -offset 5.67
add_pdn_connect -grid tables -layers {Metal4 Metal5}
add_pdn_connect -grid tables -layers {Metal5 TopMetal1}

pdngen
check_supplies {VDD VSS}
save_stage 3_grid
