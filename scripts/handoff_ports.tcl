# Port timing of one hand-off level at one corner, from the routed level
# or from its Liberty model

source flow/common.tcl

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)/$level
set out $::env(HANDOFF_OUT)
set side $::env(HANDOFF_SIDE)
file mkdir $out

# Constraints
# The func constraints of the hand-off, less the port budgets and the
# uncertainty, which the model leaves to the integrator. The model was
# written from the layout variant of these constraints, which leaves the
# scan enable and the memory test enable free, so their case settings go
# too. The lane's model was written without the port drivers, since the
# top's own cells drive its pins, so at the lane they go as well. Each
# port keeps the clock of its budget.
set sdc $views/$level.func.sdc
if {![file readable $sdc]} {
  error "missing $sdc"
}
set source [open $sdc]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set port_clock [dict create]
set bounded {}
set kept [open $out/$side.sdc w]
foreach line [split $text "\n"] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} $line -> direction clock port]} {
    dict set port_clock $port $clock
    continue
  }
  if {[regexp {^set_(input|output)_delay} $line]} {
    error "$sdc: unexpected port budget: $line"
  }
  if {[regexp {^set_max_delay .*-from \[get_ports \{(\S+)\}\]} $line -> port]} {
    lappend bounded $port
  }
  if {[regexp {^set_clock_uncertainty} $line]} {
    continue
  }
  if {[regexp {^set_case_analysis .*(get_pins|get_ports \{(scan_en|mbist_en)\})} $line]} {
    continue
  }
  if {$level eq "hib_lane" && [regexp {^set_driving_cell} $line]} {
    continue
  }
  puts $kept $line
}
close $kept

# Design
read_liberty [cell_lib $corner]
if {$side eq "model"} {
  # The model alone, as one instance whose pins are the ports
  read_liberty $views/${level}_$corner.lib
  if {[get_lib_cells -quiet ${level}_$corner/$level] eq ""} {
    error "no cell $level in the model"
  }
  # Port declarations as the hand-off netlist gives them
  set declarations {}
  set netlist [open $views/$level.v]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend declarations $direction $range $name
    } elseif {[llength $declarations] && [regexp {^\s*(wire|\w+\s+\w+\s*\()} $line]} {
      break
    }
  }
  close $netlist
  set wrapper [open $out/wrapper.v w]
  set names [lmap {direction range name} $declarations {set name}]
  puts $wrapper "module ${level}_model ([join $names {, }]);"
  foreach {direction range name} $declarations {
    puts $wrapper "  $direction $range$name;"
  }
  set connections [lmap name $names {string cat . $name ( $name )}]
  puts $wrapper "  $level u_model ([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $out/wrapper.v
  link_design ${level}_model
} else {
  if {$level eq "hib_lane"} {
    read_liberty [sram_view RM_IHPSG13_1P_512x32_c2_bm_bist lib $corner]
  } else {
    read_liberty [sram_view RM_IHPSG13_2P_512x32_c2_bm_bist lib $corner]
    read_liberty $::env(HANDOFF_DIR)/hib_lane/hib_lane_$corner.lib
  }
  read_verilog $views/$level.v
  link_design $level
}
read_sdc $out/$side.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
# The layout side reads the router's extraction, from which the model was
# written. Sign-off's own extraction of each corner differs from it, which
# the slack comparison covers.
if {$side eq "layout"} {
  read_spef $views/$level.spef
}

# Zero budgets at each clock's own port
# Ports without a budget (the resets) are tried against every clock.
set clocks [lmap clock [all_clocks] {get_name $clock}]
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}
set results [open $out/$side.tsv w]
puts $results "port\tdirection\tclock\tsetup_ns\thold_ns\tbounded"
foreach clock $clocks {
  set inputs {}
  set outputs {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set budget_clock [expr {[dict exists $port_clock $name] ? [dict get $port_clock $name] : $clock}]
    if {$name in $clock_ports || $budget_clock ne $clock} {
      continue
    }
    if {[sta::port_direction $port] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs]} {
    set_input_delay 0 -clock $clock $inputs
  }
  if {[llength $outputs]} {
    set_output_delay 0 -clock $clock $outputs
  }
  foreach port [concat $inputs $outputs] {
    set name [get_full_name $port]
    if {[sta::port_direction $port] eq "input"} {
      set ends {-from $port -to [get_clocks $clock]}
      set direction input
    } else {
      set ends {-from [get_clocks $clock] -to $port}
      set direction output
    }
    set slacks {}
    foreach side_of_check {max min} {
      set worst ""
      foreach end [find_timing_paths {*}[subst $ends] -path_delay $side_of_check -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr {[$end slack] * 1e9}]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend slacks [expr {$worst eq "" ? "none" : [format %.6f $worst]}]
    }
    if {[lsort -unique $slacks] ne "none"} {
      puts $results "$name\t$direction\t$clock\t[join $slacks \t]\t[expr {$name in $bounded}]"
    }
  }
  if {[llength $inputs]} {
    unset_input_delay -clock $clock $inputs
  }
  if {[llength $outputs]} {
    unset_output_delay -clock $clock $outputs
  }
}
close $results
