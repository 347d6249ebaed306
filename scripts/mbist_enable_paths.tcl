# Paths of the memory test enable, in func and mbist
#
# The register of the top's MBIST controller that drives every bank's
# A_BIST_EN, and the lane's mbist_en port that it drives, toggle at each
# MBIST entry and exit. Every timing endpoint that they reach must be timed
# for setup and hold from them in func and in mbist. The check fails when
# an endpoint with a timing check has no path from the enable in either
# direction, when the enable reaches no endpoint, or when the enable is not
# found. Endpoints whose library cell has no timing arc at that pin (the
# SRAMs' BIST_EN pins) are listed apart: no timer can time them.
#
# Settings, from the environment:
#   ENABLE_LEVEL   hib_lane or hib (without the grade)
#   ENABLE_BUILD   the level's build folder
#   ENABLE_STAGE   the netlist's stage: 5_place (ideal clocks, no wires)
#                  or final (its SPEF, propagated clocks)
#   ENABLE_LANE    the lane's build folder, for the top
#   ENABLE_FLAT    1: the top with its lanes' netlists in place of their
#                  views (flat timing)
#   ENABLE_CORNER  slow_1p08V_125C (default) or fast_1p32V_m40C
#   ENABLE_MODE    func or mbist, one mode a session
#   ENABLE_PLANT   a file of constraints read after each mode's (for the
#                  check's own planted fault)
#   ENABLE_OUT     folder for the report, and the summary on a pass

source flow/common.tcl

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

set level [setting ENABLE_LEVEL]
set build [setting ENABLE_BUILD]
set stage [setting ENABLE_STAGE]
set corner [setting ENABLE_CORNER slow_1p08V_125C]
set mode [setting ENABLE_MODE]
set flat [setting ENABLE_FLAT 0]
set out [setting ENABLE_OUT]
set plant [expr {[info exists ::env(ENABLE_PLANT)] ? $::env(ENABLE_PLANT) : ""}]
if {$level ni {hib_lane hib}} {
  error "ENABLE_LEVEL must be hib_lane or hib, not $level"
}
if {$mode ni {func mbist}} {
  error "ENABLE_MODE must be func or mbist, not $mode"
}
if {$stage ni {5_place final}} {
  error "ENABLE_STAGE must be 5_place or final, not $stage"
}
file mkdir $out

# Netlists and views
read_liberty [cell_lib $corner]
read_liberty [sram_view RM_IHPSG13_1P_512x32_c2_bm_bist lib $corner]
read_liberty [sram_view RM_IHPSG13_2P_512x32_c2_bm_bist lib $corner]
if {$level eq "hib"} {
  set lane [setting ENABLE_LANE]
  if {$flat} {
    read_verilog $lane/final.v
  } else {
    read_liberty $lane/views/hib_lane_$corner.lib
  }
}
read_verilog $build/$stage.v
link_design $level

if {$stage eq "final"} {
  read_spef $build/final.spef
  if {$level eq "hib" && $flat} {
    foreach instance {u_lane0 u_lane1 u_lane2 u_lane3} {
      read_spef -path $instance $lane/final.spef
    }
  }
  set ::clock_tree_built 1
}

# Pins that end a path but have no timing arc in their library cell
proc without_arcs {pin} {
  set port [get_full_name [get_property $pin liberty_port]]
  set cell [get_lib_cells -of_objects [get_property $pin instance]]
  foreach arc [get_timing_edges -of_objects $cell] {
    if {![regexp {^\S+ (\S+) -> (\S+)$} [get_full_name $arc] -> from to]} {
      error "unread timing arc set: [get_full_name $arc]"
    }
    if {$from eq $port || $to eq $port} {
      return 0
    }
  }
  return 1
}

proc path_endpoints {from direction} {
  set ends {}
  foreach path [find_timing_paths -from $from -path_delay $direction -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $ends
}

# The enable: the lane's port, or the one register that drives the
# banks' BIST_EN, found before any constraint is read
if {$level eq "hib_lane"} {
  set source [get_ports mbist_en]
  set from $source
  set source_name mbist_en
} else {
  set register [get_fanin -to [get_pins */A_BIST_EN] -startpoints_only -only_cells]
  if {[llength $register] != 1} {
    error "expected one register to drive the banks' BIST_EN, found [llength $register]"
  }
  set source [get_pins -of_objects $register -filter "direction == output"]
  set from $register
  set source_name [get_full_name $register]
}
# Every endpoint that the enable reaches in the netlist, before case
# analysis can hide one. The walk stops at a hierarchical pin, such as a
# lane's in flat timing, so each one met on a reached net is walked from
# in turn.
proc reached_endpoints {sources} {
  set endpoints [dict create]
  set queue $sources
  set seen [dict create]
  while {[llength $queue]} {
    set from [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [get_fanout -from $from -endpoints_only] {
      dict set endpoints [get_full_name $pin] $pin
    }
    foreach pin [get_fanout -from $from] {
      if {[get_property $pin direction] ni {output inout}} {
        continue
      }
      foreach net [get_nets -quiet -of_objects $pin] {
        foreach other [get_pins -quiet -of_objects $net] {
          set name [get_full_name $other]
          if {[get_property $other is_hierarchical] && ![dict exists $seen $name]} {
            dict set seen $name 1
            lappend queue $other
          }
        }
      }
    }
  }
  return [dict values $endpoints]
}
set endpoints [reached_endpoints $source]

set failures {}
file delete -force $out/summary.txt
set summary [open $out/report.txt w]
set ::hib_mode $mode
read_sdc constraints/[graded $level].$mode.sdc
if {$plant ne ""} {
  read_sdc $plant
}
if {$stage eq "final"} {
  set_propagated_clock [all_clocks]
}

set setup [path_endpoints $from max]
set hold [path_endpoints $from min]

set checked 0
set untimed {}
set no_arcs {}
set worst_setup {}
set worst_hold {}
foreach pin $endpoints {
  set name [get_full_name $pin]
  if {![dict exists $setup $name] || ![dict exists $hold $name]} {
    if {[sta::object_type $pin] eq "Pin" && [without_arcs $pin]} {
      lappend no_arcs $name
      continue
    }
    lappend untimed $name
    continue
  }
  incr checked
  set s [dict get $setup $name]
  set h [dict get $hold $name]
  if {$worst_setup eq "" || $s < [lindex $worst_setup 0]} {
    set worst_setup [list $s $name]
  }
  if {$worst_hold eq "" || $h < [lindex $worst_hold 0]} {
    set worst_hold [list $h $name]
  }
}

set line "mode $mode corner $corner source $source_name endpoints [llength $endpoints] timed $checked untimed [llength $untimed] without_arcs [llength $no_arcs]"
if {$checked} {
  append line [format " setup %.3f hold %.3f" [lindex $worst_setup 0] [lindex $worst_hold 0]]
}
puts "enable: $line"
puts $summary $line
if {$checked} {
  puts $summary "  worst setup at [lindex $worst_setup 1]"
  puts $summary "  worst hold at [lindex $worst_hold 1]"
}
foreach name $no_arcs {
  puts $summary "  no timing arc in its library cell: $name"
}
foreach name [lrange $untimed 0 19] {
  puts $summary "  untimed: $name"
}
if {[llength $untimed] > 20} {
  puts $summary "  untimed: [expr {[llength $untimed] - 20}] more"
}
if {$checked} {
  report_checks -from $from -path_delay max -group_path_count 3 > $out/$mode.setup.rpt
  report_checks -from $from -path_delay min -group_path_count 3 > $out/$mode.hold.rpt
}

if {![llength $endpoints]} {
  lappend failures "$mode: the enable reaches no endpoint"
} elseif {[llength $untimed]} {
  lappend failures "$mode: [llength $untimed] of [llength $endpoints] endpoints have no path from the enable, the first [lindex $untimed 0]"
} elseif {!$checked} {
  lappend failures "$mode: no endpoint of the enable is timed"
}
close $summary

if {[llength $failures]} {
  foreach failure $failures {
    puts "enable: FAIL $failure"
  }
  error "paths of the memory test enable are left untimed"
}
# The summary is written only on a pass, so that make runs a failed check
# again
file copy -force $out/report.txt $out/summary.txt
puts "enable: PASS"
