# Lane floorplan: outline, macros, pins, tracks and scan flops

source flow/hib_lane/setup.tcl

read_verilog $::build/synth.v
link_design hib_lane
read_constraints constraints/[graded hib_lane].func.sdc
check_constraints $::asynchronous_inputs

# Outline
# The first synthesis gave 421,161 um2 of cells and tables. At 52% and
# three times as wide as high that is a core of 1,553.28 x 521.64 um, in
# 3,236 sites of 0.48 um and 138 rows of 3.78 um. The die adds ten sites
# on each side and a row above and below.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_width 1553.28
set core_height 521.64
set margin_x 4.80
set margin_y 3.78
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks
# Metal1 to Metal5 take the cells' own pitches, 0.48 um across and 0.42 um
# up, which the kit's track file misses.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Tables
# Table A reads crystal A and table B crystal B. A sits in the northwest
# corner with its pins facing south, B in the southwest corner mirrored so
# that its pins face north, and the ingress fills the band between them.
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set table_a [lindex [get_cells -hierarchical *u_table_a*u_macro] 0]
set table_b [lindex [get_cells -hierarchical *u_table_b*u_macro] 0]
if {$table_a eq "" || $table_b eq ""} {
  error "tables not found"
}
set table_height [expr {double([[[$block findInst [get_full_name $table_a]] getMaster] getHeight]) / $dbu}]
place_macro -macro_name [get_full_name $table_a] -orientation R0 \
  -location [list $core_x0 [expr {$core_y1 - $table_height}]]
place_macro -macro_name [get_full_name $table_b] -orientation MX \
  -location [list $core_x0 $core_y0]

# Keep-outs
# Rows stop 12 um short of the tables on every side, which leaves the
# router room to reach the row of pins along each table's inner edge.
set halo 12.0
foreach table [list $table_a $table_b] {
  set inst [$block findInst [get_full_name $table]]
  set margin [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Pins
# The event link enters at the west edge between the tables, every other
# pin at the east edge. A speed grade drops into the 115 MHz lane's place
# at the top, so it takes that lane's pins as they are.
if {$::grade eq ""} {
  set band_bottom [expr {$core_y0 + $table_height + $halo}]
  set band_top [expr {$core_y1 - $table_height - $halo}]
  set event_pins [lmap port [get_ports evt_*] {get_full_name $port}]
  set east_pins {}
  foreach port [get_ports *] {
    if {[get_full_name $port] ni $event_pins} {
      lappend east_pins [get_full_name $port]
    }
  }
  set_io_pin_constraint -pin_names $event_pins -region left:$band_bottom-$band_top
  set_io_pin_constraint -pin_names $east_pins -region right:*
  place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks
} else {
  place_pins_from $::env(BUILD)/hib_lane/2_outline.def
}
check_macros

write_def $::build/2_outline.def

# Scan flops
swap_scan_flops scan_en clk

save_stage 2_floorplan
