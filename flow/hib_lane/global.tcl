# Lane global placement and scan chains

source flow/hib_lane/setup.tcl
load_stage 3_grid

set_routing_layers -signal $::signal_layers -clock $::clock_layers

# Placement
# Timing weights the nets, but the buffers of its trial repairs are not
# kept: made while the cells still crowd, they added a fifth to the top's
# area for no slack. The placement stage repairs on the final places.
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.65

# Scan chains
# Four chains on the lane's own scan ports, all of clk, stitched by the
# places that the cells have just taken.
set longest [stitch_scan_chains clk \
  {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} \
  {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} east]
if {$longest > 1000} {
  error "scan: a chain of $longest flops"
}
check_constraints $::asynchronous_inputs

save_stage 4_global
