# Top level: libraries, views and settings

source flow/common.tcl
source flow/scan.tcl

set ::level hib
set ::build $::env(BUILD)/[graded hib]
set ::lane_views $::env(BUILD)/[graded hib_lane]/views
set ::sram RM_IHPSG13_2P_512x32_c2_bm_bist
set ::asynchronous_inputs {rst_n apb_presetn tap_trst_n}

read_lef $::tech_lef
read_lef $::cell_lef
read_lef [sram_view $::sram lef]
read_lef $::lane_views/hib_lane.lef
proc lane_view {corner} {
  return $::lane_views/hib_lane_$corner.lib
}
read_timing_libraries [list [list sram_view $::sram lib] lane_view]

set_dont_use $::dont_use

# The layout variant of the constraints leaves the test controls free
set hib_layout 1

# Routing
# The top routes signals up to TopMetal1 between and around the lanes and
# keeps TopMetal2 for power.
set ::signal_layers Metal2-TopMetal1
set ::clock_layers Metal3-Metal5

# Clock tree: at the 130 MHz grade the banks' read registers are clocked
# after their bank (see the clock stage)
set ::delay_read_registers [expr {$::grade ne ""}]

# Supply straps on TopMetal2 run north-south over the lanes' TopMetal1
# straps, at the same pitch
set ::strap_pitch 75.6
set ::strap_width 8.0

proc set_wire_values {} {
  source $::kit_flow/setRC.tcl
}

# Behind the tree the port budgets count from the registers' mean clock
# arrival, which the constraints look up, so the wires are estimated first
proc load_stage {name} {
  read_db $::build/$name.odb
  set_wire_values
  set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  if {$built} {
    estimate_parasitics -placement
  }
  read_constraints constraints/[graded hib].func.sdc
  if {$built} {
    set_propagated_clock [all_clocks]
  }
}
