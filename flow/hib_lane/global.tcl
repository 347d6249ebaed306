# Lane global placement and scan chains

source flow/hib_lane/setup.tcl
load_stage 3_grid

set_routing_layers -signal $::signal_layers -clock $::clock_layers

# Placement
# Timing weights the nets, but the buffers of its trial repairs are not
# kept: made while the cells still crowd, they added a fifth to the top's
# area for no slack. The placement stage repairs on the final places.
#
# The density target is the rows' utilization and a little more, so that
# the cells fill the lane out to its east pins instead of packing into
# its middle.
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set density [expr {$cell_area / $row_area + 0.05}]
puts "placement: cells fill [format %.1f [expr {100.0 * $cell_area / $row_area}]]% of the rows, density target [format %.2f $density]"
global_placement -timing_driven -keep_resize_below_overflow 0 -density $density

# Spare cells of a speed grade (release 2.0), before the chains are
# stitched, so that the spare flops join them. SPARE_CELLS=none leaves them
# out, for the comparison in the run records.
if {$::grade ne "" && !([info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) eq "none")} {
  source flow/spares.tcl
  place_spares hib_lane [list $::cell_lef [sram_view $::sram lef]]
}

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
