# Lane clock tree

set ::timing_corners {slow fast}
source flow/hib_lane/setup.tcl
load_stage 5_place
set_routing_layers -signal $::signal_layers -clock $::clock_layers

# Leaf buffers of the tables
# Each table's A_CLK and A_BIST_CLK hang on the clock port with the
# registers. They get a buffer of their own beside the table's clock pins
# before the tree is built, which then takes that buffer as one sink.
set block [ord::get_db_block]
foreach table [get_cells -hierarchical *u_table_*u_macro] {
  set name [get_full_name $table]
  set pins [list $name/A_CLK $name/A_BIST_CLK]
  lassign [[[$block findInst $name] findITerm A_CLK] getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name [string map {/ _ . _} $name]_clock -net_name [string map {/ _ . _} $name]_clock
}
detailed_placement

# Clock tree
# The kit's fan-out limit of 8 holds on clock nets too, so no cluster
# takes more than 8 sinks.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 {*}$::clock_tree_options \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

estimate_parasitics -placement
report_clock_skew > $::build/6_clock_skew.rpt
save_stage 6_clock
