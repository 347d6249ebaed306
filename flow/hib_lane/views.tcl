# Lane views for the top: an abstract and one timing model per corner

source flow/common.tcl

set ::build [expr {[info exists ::env(VIEW_LANE)] ? $::env(VIEW_LANE) : "$::env(BUILD)/[graded hib_lane]"}]
set corner $::env(VIEW_CORNER)
set sram RM_IHPSG13_1P_512x32_c2_bm_bist

read_lef $::tech_lef
read_lef $::cell_lef
read_lef [sram_view $sram lef]
# One corner per session: with several loaded, every model would take the
# slow corner's clock-to-output
read_liberty [cell_lib $corner]
read_liberty [sram_view $sram lib $corner]
read_db $::build/final.odb
read_spef $::build/final.spef

# The layout variant keeps the arcs of the test and BIST pins, which the
# top's modes then hold by their own case analysis. The port drivers are
# left out, since at the top they are the top's own cells and would
# otherwise count twice in every arc.
set hib_layout 1
set hib_view 1
set ::clock_tree_built 1
read_constraints constraints/[graded hib_lane].func.sdc
set_propagated_clock [all_clocks]

file mkdir $::build/views
write_timing_model -cell_name hib_lane -library_name hib_lane_$corner $::build/views/hib_lane_$corner.lib
if {$corner eq "typ_1p20V_25C"} {
  write_abstract_lef -bloat_occupied_layers $::build/views/hib_lane.lef
}
