# Lane global route, antenna repair and timing repair on the routes

set ::timing_corners {slow fast}
set ::clock_tree_built 1
source flow/hib_lane/setup.tcl
load_stage 7_repair
set_routing_layers -signal $::signal_layers -clock $::clock_layers

# Capacity
# Metal2 loses most of its tracks to the cells' pins and Metal3 many, so
# the router is told so and spreads the wires upward. Detailed routing
# then takes under half the time of an even adjustment.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -verbose -congestion_report_file $::build/8_groute_congestion.rpt
estimate_parasitics -global_routing
report_stage 8_groute_before_repair

# Timing repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental -verbose

# Antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement

estimate_parasitics -global_routing
report_stage 8_groute
save_stage 8_groute
