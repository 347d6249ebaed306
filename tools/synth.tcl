# gatesyn script: one level, flat, from the variables that tools.mk exports

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(THREADS)

# Libraries, slow corner
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)

# Plain flops only: the layout swaps them for their scan twins. The kit's
# clock gates come from the wrapper alone.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

# Sources
set options [list -top $top]
foreach box $::env(SYNTH_BLACKBOX) {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)

# Registers keep their names and polarity, so that the register-by-register
# checks of sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The layout variant of the constraints leaves the test controls and the
# memory test enable free, so that every path is built for the clock.
set hib_layout 1
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# An ECO's reference netlist: SYNTH_LIKE names the choices file of the
# released level's synthesis, so that the patched text's operators are
# built as that run built them and the proof against the ECO's layout,
# which keeps the release's gates, can pair them
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  set like [list -like $::env(SYNTH_LIKE)]
}
synthesize -stages $out/stages {*}$like

# Results
report_results > $out/synth_results.txt
report_choices > $out/synth_choices.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record -flat $out/synth_registers.tsv
write_netlist -flat $out/synth.v
