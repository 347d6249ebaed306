# Final database, netlist, parasitics and reports

set ::timing_corners {slow fast}
set ::clock_tree_built 1
source flow/$::env(LEVEL)/setup.tcl
load_stage 10_fill

# The router's patches go with extraction, so the layout is written first
write_db $::build/final.odb
write_def $::build/final.def
write_verilog $::build/final.v
write_verilog -include_pwr_gnd $::build/final_supplies.v

extract_parasitics -ext_model_file $::kit_flow/rcx_patterns.rules
write_spef $::build/final.spef
read_spef $::build/final.spef

report_stage final
foreach corner $::timing_corners {
  set report [open $::build/final.rpt a]
  puts $report "\nCorner $corner"
  close $report
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format end >> $::build/final.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end >> $::build/final.rpt
}
report_clock_skew >> $::build/final.rpt
