# ECO on a routed level: a script of edits, then routing of what changed

set ::timing_corners {slow fast}
set ::clock_tree_built 1
source flow/$::env(ECO_LEVEL)/setup.tcl
read_db $::build/final.odb
set_wire_values
read_spef $::build/final.spef
read_constraints constraints/[graded $::level].func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $::signal_layers -clock $::clock_layers

# Edits
# Fill gives way to new cells and comes back after them. Cells that stand
# are locked, so that only new and resized cells move.
remove_fillers
set standing {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend standing $inst
  }
}
global_route -start_incremental
source $::env(ECO_EDITS)
detailed_placement
global_route -end_incremental
foreach inst $standing {
  $inst setPlacementStatus PLACED
}

# Routing and fill
detailed_route -output_drc $::build/eco_drc.rpt -droute_end_iter 64 -or_seed 0 -verbose 1
check_antennas -report_file $::build/eco_antenna.rpt
filler_placement $::fill_cells
global_connect
check_placement

# The router's patches go with extraction, so the layout is written first
write_db $::build/eco.odb
write_def $::build/eco.def
write_verilog $::build/eco.v
extract_parasitics -ext_model_file $::kit_flow/rcx_patterns.rules
write_spef $::build/eco.spef
read_spef $::build/eco.spef
report_stage eco
