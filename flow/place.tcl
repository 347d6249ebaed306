# Placement: buffers, repair and legal placement

source flow/$::env(LEVEL)/setup.tcl
load_stage 4_global
check_constraints $::asynchronous_inputs
set_routing_layers -signal $::signal_layers -clock $::clock_layers

# Electrical repair
# Every port gets a buffer, and repair builds the scan enable's tree under
# the fan-out limit of 8.
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# Timing repair
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 5_place
save_stage 5_place
write_verilog $::build/5_place.v
