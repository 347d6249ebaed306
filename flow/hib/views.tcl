# Top views for chip integration: an abstract and one timing model per corner

source flow/common.tcl

set ::build [expr {[info exists ::env(VIEW_TOP)] ? $::env(VIEW_TOP) : "$::env(BUILD)/[graded hib]"}]
set lane_views [expr {[info exists ::env(VIEW_LANE_VIEWS)] ? $::env(VIEW_LANE_VIEWS) : "$::env(BUILD)/[graded hib_lane]/views"}]
set corner $::env(VIEW_CORNER)
set sram RM_IHPSG13_2P_512x32_c2_bm_bist

read_lef $::tech_lef
read_lef $::cell_lef
read_lef [sram_view $sram lef]
read_lef $lane_views/hib_lane.lef
# One corner per session, as for the lanes' views
read_liberty [cell_lib $corner]
read_liberty [sram_view $sram lib $corner]
read_liberty $lane_views/hib_lane_$corner.lib
read_db $::build/final.odb
read_spef $::build/final.spef

set hib_layout 1
set ::clock_tree_built 1
read_constraints constraints/[graded hib].func.sdc
set_propagated_clock [all_clocks]

file mkdir $::build/views
write_timing_model -cell_name hib -library_name hib_$corner $::build/views/hib_$corner.lib
if {$corner eq "typ_1p20V_25C"} {
  write_abstract_lef -bloat_occupied_layers $::build/views/hib.lef
}
