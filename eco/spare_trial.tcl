# One spare gate inserted in metal into a path of a routed level, on a
# scratch copy: the trial that compares the spare check's wire estimate
# with sign-off's slack (design review S2). Sourced by flow/eco.tcl, which
# locks every placed cell, so that only wiring changes.
#
# TRIAL_ENDPOINT names the path's endpoint pin and TRIAL_SPARE the spare
# NAND2 of the nearest complete group. The NAND2's input A leaves its tie
# and takes the endpoint's net; its output drives the endpoint. Input B
# stays on the group's tie-high, so the gate passes the data inverted: the
# copy is only timed, never released.

set block [ord::get_db_block]
set endpoint [sta::sta_to_db_pin [get_pins $::env(TRIAL_ENDPOINT)]]
set gate [$block findInst $::env(TRIAL_SPARE)]
if {$endpoint eq "NULL" || $gate eq "NULL"} {
  error "spare trial: no pin $::env(TRIAL_ENDPOINT) or no spare $::env(TRIAL_SPARE)"
}
# A spare put to use is released from dont_touch, as any metal-only change
# that uses it must do
$gate setDoNotTouch false
set input [$gate findITerm A]
set tie [[[$gate findITerm B] getNet] getName]
if {![string match *tiehi* $tie]} {
  error "spare trial: $::env(TRIAL_SPARE)/B is on $tie, not a tie-high"
}
set data [$endpoint getNet]
set old_tie [$input getNet]
$input disconnect
$input connect $data
$endpoint disconnect
set inserted [odb::dbNet_create $block spare_trial_net]
[$gate findITerm Y] connect $inserted
$endpoint connect $inserted

# The touched nets lose their wires and are routed again
foreach net [list $data $old_tie] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "spare trial: $::env(TRIAL_SPARE) inserted before $::env(TRIAL_ENDPOINT), net [$data getName]"
