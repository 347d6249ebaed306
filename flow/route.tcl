# Detailed route

set ::timing_corners {slow fast}
set ::clock_tree_built 1
source flow/$::env(LEVEL)/setup.tcl
load_stage 8_groute
set_routing_layers -signal $::signal_layers -clock $::clock_layers

detailed_route -output_drc $::build/9_route_drc.rpt -droute_end_iter 64 -or_seed 0 -verbose 1

# Limits on the routed wires
# A detour around crowded pair bands or channels can leave a long net
# over its slew or load limit, which the estimates of the global routes
# did not show. Those nets get buffers and are routed again. A new
# buffer's own wire is known only once routed, so this repeats until a
# round changes nothing, three rounds at most. Each round ends routed,
# since the placer may move cells even when the area stands. Sign-off
# times the slow corner with 12% more wire capacitance than the kit's
# extraction rules give, hence the margins.
#
# Hold is repaired here too. The global routes overstate the clock tree's
# wires, by twice at the top's root, so a register behind a clock gate
# launched 0.24 ns earlier once routed than estimated, and a bank's write
# data missed hold by 0.17 ns.
for {set round 1} {$round <= 3} {incr round} {
  extract_parasitics -ext_model_file $::kit_flow/rcx_patterns.rules
  write_spef $::build/9_route.spef
  read_spef $::build/9_route.spef
  set area [rsz::design_area]
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -hold -hold_margin 0.05
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::build/9_route_drc.rpt -droute_end_iter 64 -or_seed 0 -verbose 1
  if {[rsz::design_area] == $area} {
    break
  }
}
check_antennas -report_file $::build/9_route_antenna.rpt

save_stage 9_route
