# Procedures shared by the lane and the top

# Options of the layout tool beyond OpenROAD's own
source tools/hooks.tcl

# Speed grade: none for 115 MHz, or 130 for the 130 MHz grade, whose
# levels have build folders and constraints of their own
set ::grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
proc graded {name} {
  if {$::grade eq ""} {
    return $name
  }
  return ${name}_$::grade
}

# The cells' views come from the kit's flow platform, which sign-off reads
# too, and the SRAMs' from the kit itself
set ::kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set ::kit_flow $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::tech_lef $::kit_flow/lef/sg13g2_tech.lef
set ::cell_lef $::kit_flow/lef/sg13g2_stdcell.lef

proc cell_lib {{corner slow_1p08V_125C}} {
  return $::kit_flow/lib/sg13g2_stdcell_$corner.lib
}

# Timing corners by the names of the cells' Liberty. The SRAMs' fast view
# is characterized at -55 C, not -40 C.
set ::kit_corners {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
set ::sram_corners {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C}

# Cells that repair must not pick: the spare clock gates, the bus keeper,
# the latches and the second drive of the plain flop, which the kit's
# flow bars as well
set ::dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}

set ::fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc sram_view {name kind {corner slow_1p08V_125C}} {
  if {$kind eq "lef"} {
    return $::kit/sg13g2_sram/lef/$name.lef
  }
  return $::kit/sg13g2_sram/lib/${name}_[dict get $::sram_corners $corner].lib
}

# Reads the Liberty of the cells and of the given views, one set for each
# corner in ::timing_corners, or the slow corner alone. A view is a proc
# that returns its file for a corner of the cells.
proc read_timing_libraries {views} {
  if {![info exists ::timing_corners]} {
    read_liberty [cell_lib]
    foreach view $views {
      read_liberty [{*}$view slow_1p08V_125C]
    }
    return
  }
  define_corners {*}$::timing_corners
  foreach corner $::timing_corners {
    set kit_corner [dict get $::kit_corners $corner]
    read_liberty -corner $corner [cell_lib $kit_corner]
    foreach view $views {
      read_liberty -corner $corner [{*}$view $kit_corner]
    }
  }
}

# Reads one SDC file and stops at any warning, such as a name that matches
# nothing or a delay on a port of the wrong direction.
proc read_constraints {file} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $file} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} {
    error "$file: $message"
  }
  set warnings [regexp -all -inline -line {^.*WARNING.*$} $text]
  if {[llength $warnings]} {
    error "$file: [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

# Every endpoint must be timed, every register clocked, and only the
# asynchronous inputs may lack an input delay.
proc check_constraints {asynchronous_inputs} {
  utl::redirectStringBegin
  set clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
  set text [utl::redirectStringEnd]
  if {!$clean} {
    puts $text
    error "constraints leave endpoints or registers untimed"
  }

  utl::redirectStringBegin
  check_setup -verbose -no_input_delay -no_output_delay
  set text [utl::redirectStringEnd]
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)\s*$} $line -> port] && $port ni $asynchronous_inputs} {
      error "port $port has no delay"
    }
  }
}

# Macros must lie inside the core, on the manufacturing grid, clear of
# each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isPlaced]} {
      error "macro $name is not placed"
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $corners x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach {other others} $boxes {
      lassign $others a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name $corners
  }
}

# Every supply pin must sit on its net, and each net must form one grid.
proc check_supplies {nets} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {[incr open] <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
  foreach net $nets {
    check_power_grid -net $net -error_file $::build/grid_$net.rpt
  }
}

# Places every pin as a DEF places it: same layer, shape, centre and
# status. A pin that the DEF lacks, or a pin of the DEF that the design
# lacks, stops the floorplan.
proc place_pins_from {def} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set text [read [set file [open $def]]]
  close $file
  if {![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> count pins]} {
    error "$def: no PINS section"
  }
  set placed {}
  foreach pin [lrange [split [string map [list "\n    - " \x01] $pins] \x01] 1 end] {
    if {![regexp {^(\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} \
          $pin -> name layer x0 y0 x1 y1 status x y]} {
      error "$def: unread pin: [string range [string trim $pin] 0 60]"
    }
    set centre [list [expr {($x + ($x0 + $x1) / 2.0) / $dbu}] [expr {($y + ($y0 + $y1) / 2.0) / $dbu}]]
    set size [list [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
    set options [expr {$status eq "PLACED" ? "-placed_status" : ""}]
    place_pin -pin_name $name -layer $layer -location $centre -pin_size $size {*}$options
    lappend placed $name
  }
  if {[llength $placed] != $count || [llength $placed] != [llength [get_ports *]]} {
    error "$def: [llength $placed] pins read of $count, for [llength [get_ports *]] ports"
  }
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

proc report_stage {name} {
  set report $::build/$name.rpt
  report_design_area > $report
  report_tns >> $report
  report_wns >> $report
  report_worst_slack -max >> $report
  report_worst_slack -min >> $report
  report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end >> $report
  report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {fanout capacitance slew} >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}
