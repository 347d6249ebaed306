# Lane partition constraints, sourced by the mode files with hib_mode set
# to func, shift or mbist. The layout flow sets hib_layout as well, and the
# 130 MHz grade's files set core_period and operation_budget first.

if {![info exists hib_mode]} {
  set hib_mode func
}
set hib_layout [expr {[info exists hib_layout] && $hib_layout}]

# Core clock
if {![info exists core_period]} {
  set core_period 8.695
}
if {$hib_mode eq "shift"} {
  set clk_period 40.0
} else {
  set clk_period $core_period
}
create_clock -name clk -period $clk_period [get_ports clk]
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
# mbist_en comes from the register of the top's MBIST controller, which
# toggles at each MBIST entry and exit, so the port holds no value by case
# analysis in any mode: its paths into the engine and the tables' read
# control are single-cycle paths under the port budget below, timed in func
# and mbist alike. The tables' Liberty has no timing arc on their BIST_EN pins,
# so func and mbist time the same paths; mbist stays as the
# specification's memory test mode.

# Drivers and loads
# A hardened view is written without the driver, since the top's own cells
# drive the lane's pins.
if {![info exists hib_view] || !$hib_view} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets
# They count from the mean clock arrival at the lane's registers. The top
# holds evtN_* to 5.65 ns from the same registers, and its own path from
# the west port to the lane pin (input buffer, at most about 60 um of wire)
# takes up to 0.35 ns at the slow corner, so the lane gets 5.65 + 0.35 =
# 6.0 ns outside on evt_*. That leaves 8.695 - 6.0 - 0.26 = 2.43 ns for the
# skid register's input logic.
# The increment, register and BIST ports face the top's own registers. At
# 5.5 ns the top has room for clock-to-output, about 2.4 mm of buffered
# wire to the far lane and a few gates (some 3.5 ns in all), and the lane
# keeps 2.93 ns for the few gates behind each of its pins.
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]

set event_inputs [get_ports {evt_valid evt_data[*]}]
set event_outputs [get_ports evt_ready]
set inner_inputs [get_ports {inc_ready csr_valid csr_write csr_addr[*] csr_wdata[*] csr_admit csr_resume mbist_en mbist_start}]
set inner_outputs [get_ports {inc_valid inc_data[*] csr_ack csr_rdata[*] csr_idle mbist_done mbist_fail[*]}]
set test_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

if {![info exists operation_budget]} {
  set operation_budget 5.5
}
if {$hib_mode eq "shift"} {
  set event_budget 8.0
  set inner_budget 8.0
} else {
  set event_budget 6.0
  set inner_budget $operation_budget
}

# Event link, west edge
set_input_delay {*}$clk_reference -max $event_budget $event_inputs
set_input_delay {*}$clk_reference -min 0.0 $event_inputs
set_output_delay {*}$clk_reference -max $event_budget $event_outputs
set_output_delay {*}$clk_reference -min 0.0 $event_outputs

# Increments, registers and BIST, east edge
set_input_delay {*}$clk_reference -max $inner_budget $inner_inputs
set_input_delay {*}$clk_reference -min 0.0 $inner_inputs
set_output_delay {*}$clk_reference -max $inner_budget $inner_outputs
set_output_delay {*}$clk_reference -min 0.0 $inner_outputs

# Scan, east edge
# In the layout flow the test controls are timed from the clock edge: the
# 8 ns budget of shift would leave the scan enable tree no time at 115 MHz,
# and shift mode itself times it at 40 ns.
if {$hib_layout} {
  set test_budget 0.0
} else {
  set test_budget $inner_budget
}
set_input_delay {*}$clk_reference -max $test_budget [get_ports {scan_en scan_mode}]
set_input_delay {*}$clk_reference -max $inner_budget [get_ports {scan_in[*]}]
set_input_delay {*}$clk_reference -min 0.0 $test_inputs
set_output_delay {*}$clk_reference -max $inner_budget $test_outputs
set_output_delay {*}$clk_reference -min 0.0 $test_outputs

# Core reset
# rst_n is the top's synchronized core reset. It is asserted
# asynchronously and released through the lane's own synchronizer at its
# east end, so it is bounded to one period from the pin and has no hold
# check. In shift the synchronizer is
# bypassed and the bound covers the reset tree of the whole lane.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Asynchronous assertion: no hold requirement at the synchronizer
set_false_path -hold -from [get_ports rst_n]
