# Slack of one hand-off level in one mode and corner, from its own views

source flow/common.tcl

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)
set out $::env(HANDOFF_OUT)
file mkdir $out

# Parasitics: the hand-off SPEF of this corner if there is one, else its
# only SPEF, or the one that sign-off extracted for this corner
set parasitics $::env(HANDOFF_PARASITICS)
if {$parasitics eq "handoff"} {
  set spef $views/$level/$level.$corner.spef
  if {![file exists $spef]} {
    set spef $views/$level/$level.spef
  }
} else {
  set spef $parasitics
}
foreach file [list $views/$level/$level.v $views/$level/$level.$mode.sdc $spef] {
  if {![file readable $file]} {
    error "missing $file"
  }
}

# Libraries
read_lef $::tech_lef
read_lef $::cell_lef
read_liberty [cell_lib $corner]
if {$level eq "hib_lane"} {
  read_lef [sram_view RM_IHPSG13_1P_512x32_c2_bm_bist lef]
  read_liberty [sram_view RM_IHPSG13_1P_512x32_c2_bm_bist lib $corner]
} else {
  read_lef [sram_view RM_IHPSG13_2P_512x32_c2_bm_bist lef]
  read_lef $views/hib_lane/hib_lane.lef
  read_liberty [sram_view RM_IHPSG13_2P_512x32_c2_bm_bist lib $corner]
  read_liberty $views/hib_lane/hib_lane_$corner.lib
}
read_verilog $views/$level/$level.v
link_design $level

# Port budgets
# The SDC names for each port the register whose clock arrival the budget
# counts from, as the flow chose it at the slow corner with its own
# extraction. Sign-off chooses again at every corner, so these can differ.
# Given the constraints that sign-off read back for this mode and corner,
# a copy of the SDC takes sign-off's registers instead.
set sdc $views/$level/$level.$mode.sdc
set references $::env(HANDOFF_REFERENCES)
if {$references ne "none"} {
  set pattern {^(set_(?:input|output)_delay) .* -(min|max) .*-reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$}
  set chosen [dict create]
  set stream [open $references]
  foreach line [split [read $stream] "\n"] {
    if {[regexp $pattern $line -> command side pin port]} {
      dict set chosen "$command $side $port" $pin
    }
  }
  close $stream
  set stream [open $sdc]
  set lines [split [read $stream] "\n"]
  close $stream
  set sdc $out/aligned.sdc
  set stream [open $sdc w]
  set replaced 0
  foreach line $lines {
    if {[regexp $pattern $line -> command side pin port]} {
      if {![dict exists $chosen "$command $side $port"]} {
        error "$references: no reference register for $command -$side on $port"
      }
      set line [string map [list "\{$pin\}" "\{[dict get $chosen "$command $side $port"]\}"] $line]
      incr replaced
    }
    puts $stream $line
  }
  close $stream
  if {$replaced != [dict size $chosen]} {
    error "$references: $replaced port budgets in the hand-off SDC against [dict size $chosen] in sign-off's"
  }
}

# Constraints and analysis settings as sign-off times them
# The SDC carries the 5% derates. The parasitics are read after it,
# because its loads do not reach a net that is already annotated.
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# Annotation
# A driver whose net reaches no load (an unused port or SRAM output) has
# no net in the SPEF and is not counted.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set text [utl::redirectStringEnd]
if {[regexp -all {Found \d+} $text] != 2} {
  error "unexpected annotation report: $text"
}
set unannotated {}
foreach line [split $text "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  set driver [get_ports -quiet $name]
  if {$driver eq ""} {
    set driver [get_pins -quiet $name]
  }
  if {$driver eq ""} {
    lappend unannotated $name
    continue
  }
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects $driver]
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    lappend unannotated $name
  }
}

# Results
report_checks -path_delay max -group_path_count 5 -format end > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $out/hold.rpt
report_checks -path_delay max -sort_by_slack -fields {slew cap fanout} -digits 4 > $out/setup_path.rpt
report_checks -path_delay min -sort_by_slack -fields {slew cap fanout} -digits 4 > $out/hold_path.rpt
set result [open $out/slack.tsv w]
puts $result "level\t$level"
puts $result "mode\t$mode"
puts $result "corner\t$corner"
puts $result "spef\t$spef"
puts $result "references\t$references"
puts $result "setup_ns\t[format %.6f [sta::worst_slack -max]]"
puts $result "hold_ns\t[format %.6f [sta::worst_slack -min]]"
puts $result "unannotated\t[llength $unannotated]\t[lrange $unannotated 0 9]"
close $result
