# Constraints of one mode as the routed level resolves them, for hand-off

source flow/common.tcl

set level $::env(SDC_LEVEL)
set mode $::env(SDC_MODE)
set ::build [expr {[info exists ::env(SDC_TOP)] ? $::env(SDC_TOP) : "$::env(BUILD)/[graded $level]"}]
set lane_views [expr {[info exists ::env(SDC_LANE_VIEWS)] ? $::env(SDC_LANE_VIEWS) : "$::env(BUILD)/[graded hib_lane]/views"}]

read_lef $::tech_lef
read_lef $::cell_lef
if {$level eq "hib_lane"} {
  set sram RM_IHPSG13_1P_512x32_c2_bm_bist
} else {
  set sram RM_IHPSG13_2P_512x32_c2_bm_bist
  read_lef $lane_views/hib_lane.lef
  read_liberty $lane_views/hib_lane_slow_1p08V_125C.lib
}
read_lef [sram_view $sram lef]
read_liberty [cell_lib]
read_liberty [sram_view $sram lib]
read_db $::build/final.odb
read_spef $::build/final.spef

set ::clock_tree_built 1
read_sdc constraints/[graded $level].$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $::build/final_$mode.sdc
