# Top global placement and scan chains

source flow/hib/setup.tcl
load_stage 3_grid

set_routing_layers -signal $::signal_layers -clock $::clock_layers

# Placement
# Timing weights the nets, but the buffers of its trial repairs are not
# kept: made while the cells still crowd, they added a fifth to the top's
# area for no slack. The placement stage repairs on the final places.
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.65

# Scan chains
# Chains 16 to 20 take the top's clk flops and chain 21 its APB flops, all
# ending at the north edge. Chains 0 to 15 run through the lanes.
set clk_inputs {}
set clk_outputs {}
foreach chain {16 17 18 19 20} {
  lappend clk_inputs "scan_in\[$chain\]"
  lappend clk_outputs "scan_out\[$chain\]"
}
set longest [stitch_scan_chains clk $clk_inputs $clk_outputs north]
set longest [expr {max($longest, [stitch_scan_chains apb_pclk {scan_in[21]} {scan_out[21]} north])}]
if {$longest > 1000} {
  error "scan: a chain of $longest flops"
}
check_constraints $::asynchronous_inputs

save_stage 4_global
