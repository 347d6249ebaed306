# Lane partition: libraries, views and settings

source flow/common.tcl
source flow/scan.tcl

set ::level hib_lane
set ::build $::env(BUILD)/[graded hib_lane]
set ::sram RM_IHPSG13_1P_512x32_c2_bm_bist
set ::asynchronous_inputs {rst_n}

read_lef $::tech_lef
read_lef $::cell_lef
read_lef [sram_view $::sram lef]
read_timing_libraries [list [list sram_view $::sram lib]]

set_dont_use $::dont_use

# The layout variant of the constraints leaves the test controls free
set hib_layout 1

# Routing
set ::signal_layers Metal2-Metal5
set ::clock_layers Metal3-Metal5

# Wires of the kit, from where the kit's flow keeps them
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
  read_constraints constraints/[graded hib_lane].func.sdc
  if {$built} {
    set_propagated_clock [all_clocks]
  }
}

# Supply straps on TopMetal1, at the pitch and offset that the top's
# TopMetal2 straps take over the lanes
set ::strap_pitch 75.6
set ::strap_offset 18.9
