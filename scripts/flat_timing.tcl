# Flat timing of the routed top with its four routed lanes, one corner a session

source flow/common.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set lane [expr {[info exists ::env(FLAT_LANE)] ? $::env(FLAT_LANE) : "$::env(BUILD)/[graded hib_lane]"}]
set top $::env(FLAT_TOP)
set out $top/flat/$mode/$corner
file mkdir $out

# Netlists and views
# The lanes enter as their routed netlist, not as their timing view, so
# the paths across the lane boundary are timed register to register.
read_liberty [cell_lib $corner]
read_liberty [sram_view RM_IHPSG13_1P_512x32_c2_bm_bist lib $corner]
read_liberty [sram_view RM_IHPSG13_2P_512x32_c2_bm_bist lib $corner]
read_verilog $lane/final.v
read_verilog $top/final.v
link_design hib

# Parasitics
read_spef $top/final.spef
foreach instance {u_lane0 u_lane1 u_lane2 u_lane3} {
  read_spef -path $instance $lane/final.spef
}

# Constraints behind the tree, with the lanes' registers now among the
# sinks that the port budgets count from
set ::clock_tree_built 1
read_sdc -echo constraints/[graded hib].$mode.sdc
set_propagated_clock [all_clocks]

# Results
report_checks -path_delay max -group_path_count 10 -format end > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format end > $out/hold.rpt
report_checks -path_delay max -group_path_count 3 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 3 > $out/hold_paths.rpt
report_clock_skew > $out/skew.rpt
# The summary is written only when both are met, so that make runs a
# failed corner again
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set line "mode $mode corner $corner setup [format %.3f $setup] hold [format %.3f $hold]"
puts "flat: $line"
if {$setup < 0 || $hold < 0} {
  error "flat timing fails in mode $mode at corner $corner"
}
set summary [open $out/summary.txt w]
puts $summary $line
close $summary
