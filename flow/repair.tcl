# Repair after the clock tree, at the slow and fast corners

set ::timing_corners {slow fast}
set ::clock_tree_built 1
source flow/$::env(LEVEL)/setup.tcl
load_stage 6_clock
set_routing_layers -signal $::signal_layers -clock $::clock_layers
estimate_parasitics -placement

# Setup and hold repair
# Hold into the SRAMs needs 0.1 ns in hand, which routing and extraction
# take back from a smaller margin.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 7_repair
save_stage 7_repair
