# Top-level constraints, sourced by the mode files with hib_mode set to
# func, shift or mbist. The layout flow sets hib_layout as well, and the
# 130 MHz grade's files set core_period first.

if {![info exists hib_mode]} {
  set hib_mode func
}
set hib_layout [expr {[info exists hib_layout] && $hib_layout}]

# Clocks
if {![info exists core_period]} {
  set core_period 8.695
}
if {$hib_mode eq "shift"} {
  set clk_period 40.0
  set apb_period 40.0
} else {
  set clk_period $core_period
  set apb_period 20.0
}
set tck_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
create_clock -name tap_tck -period $tck_period [get_ports tap_tck]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
if {$hib_mode eq "shift"} {
  # Scan shift: the tester holds scan_en and scan_mode high
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
} elseif {$hib_layout} {
  # The layout flow leaves scan_en free, so that placement and hold repair
  # see the shift paths as well as the functional ones
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # Operation and memory test run with scan_en and scan_mode low
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}

# Memory test enable
# One register of the MBIST controller drives BIST_EN of every bank and
# the lanes' mbist_en. It toggles in operation, at each MBIST entry and
# exit, so it holds no value by case analysis in any mode: its paths into
# the lanes' engines, the banks' BIST controls and whatever else it reaches
# are single-cycle paths, timed in func and mbist alike. The SRAMs' Liberty
# has no timing arc on A_BIST_EN or B_BIST_EN and checks the functional and
# the BIST ports whatever the enable holds, so func and mbist time the same
# paths; mbist stays as the specification's memory test mode.

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets
# They count from the mean clock arrival at the registers on each port's
# paths. The event links' registers sit in the lanes, whose own budgets
# add the top's path from port to lane pin to the 5.65 ns given here.
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set apb_reference [at_mean_arrival apb_pclk]
set tck_reference [at_mean_arrival tap_tck]

if {$hib_mode eq "shift"} {
  set event_budget 8.0
  set readout_budget 8.0
} else {
  set event_budget 5.65
  set readout_budget 3.9
}
set test_budget 8.0

proc budget {reference budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $budget $inputs
    set_input_delay {*}$reference -min 0.0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $budget $outputs
    set_output_delay {*}$reference -min 0.0 $outputs
  }
}

# Event links, west edge
budget $clk_reference $event_budget \
  [get_ports {evt*_valid evt*_data[*]}] [get_ports {evt*_ready}]

# Readout, east edge
budget $clk_reference $readout_budget \
  [get_ports ro_ready] [get_ports {ro_valid ro_data[*] ro_last}]

# APB, north edge
budget $apb_reference $test_budget \
  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}] \
  [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Test access port, north edge
budget $tck_reference $test_budget [get_ports {tap_tms tap_tdi}] [get_ports {tap_tdo tap_tdo_en}]

# Scan, north edge
# Chains 0 to 20 hold clk registers and chain 21 the APB side. In the
# layout flow the test controls are timed from the clock edge: the 8 ns
# budget of shift would leave the scan enable tree no time at 115 MHz, and
# shift mode itself times it at 40 ns.
budget $clk_reference [expr {$hib_layout ? 0.0 : $test_budget}] [get_ports {scan_en scan_mode}] {}
set clk_chain_inputs {}
set clk_chain_outputs {}
for {set chain 0} {$chain < 21} {incr chain} {
  lappend clk_chain_inputs [get_ports "scan_in\[$chain\]"]
  lappend clk_chain_outputs [get_ports "scan_out\[$chain\]"]
}
budget $clk_reference $test_budget $clk_chain_inputs $clk_chain_outputs
budget $apb_reference $test_budget [get_ports {scan_in[21]}] [get_ports {scan_out[21]}]

# Outside shift the scan ports carry nothing: with scan_en low no flop
# selects its scan input, but the scan cells' setup checks on that input
# hold whatever scan_en is. Shift mode times these paths at 40 ns.
if {$hib_mode ne "shift"} {
  # Scan inputs: not selected while scan_en is low
  set_false_path -setup -from [get_ports {scan_in[*]}]
  # Scan outputs: read by the tester only while it shifts
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# Resets
# Each reset is asserted asynchronously and released through a reset
# synchronizer of its own domain, so it is bounded to one period of that
# domain from its pin and has no hold check. Each lane's rst_n is the
# top's synchronized core reset, which the lane's own synchronizer takes
# at its east end. In shift the synchronizers are bypassed and the bound
# covers the whole reset tree.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Asynchronous assertion of the core reset: no hold requirement
set_false_path -hold -from [get_ports rst_n]
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_presetn]
# Asynchronous assertion of the APB reset: no hold requirement
set_false_path -hold -from [get_ports apb_presetn]
set_max_delay $tck_period -ignore_clock_latency -from [get_ports tap_trst_n]
# Asynchronous assertion of the TAP reset: no hold requirement
set_false_path -hold -from [get_ports tap_trst_n]

# Clock crossings
# The APB slave and the core registers meet in a request and acknowledge
# handshake whose data registers stay still while the request or the
# acknowledge passes two synchronizer stages. A bound of one core period
# keeps the data settled before its qualifier arrives.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# Handshake into the core: synchronized, no hold requirement
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# Handshake back to the APB side: synchronized, no hold requirement
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

# The TAP starts MBIST and reads its status through level synchronizers
# on each side, bounded to one core period as above.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks clk]
# MBIST start into the core: synchronized, no hold requirement
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tap_tck]
# MBIST status into the TAP: synchronized, no hold requirement
set_false_path -hold -from [get_clocks clk] -to [get_clocks tap_tck]
