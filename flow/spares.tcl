# Spare cells in the base layers (release 2.0)
#
# Created after global placement, before the scan chains are stitched, and
# legalized with the rest by the placement stage. scripts/spares.py draws
# the plan from the placed DEF: groups on a grid over the rows, a row of
# groups in each band between macros and beside the thinnest classes'
# endpoints, clusters of capacity where ECO 1 worked (read from its routed
# top), and the tie of every input. This file carries the plan out.
#
# Every spare's name starts with spare_. Gate inputs are tied through the
# plan's tie cells and outputs left open; gates and ties are dont_touch,
# so repair neither removes nor resizes them. A spare flop is left free for
# the tree builder: it is clocked from the clock port of the register
# nearest to it (clk, or apb_pclk beside the APB slave; never the TAP's
# clock), its scan enable is the scan enable port's, and stitching puts it
# into the nearest chain of its domain.

set ::spare_count 0
set ::spare_sets {}

proc spare_cell {name master x y} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "spares: no master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  if {$inst eq "NULL"} {
    error "spares: cannot create $name"
  }
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  incr ::spare_count
}

proc spare_tie {tie loads} {
  set block [ord::get_db_block]
  set inst [$block findInst $tie]
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [odb::dbNet_create $block ${tie}_net]
  $output connect $net
  foreach load $loads {
    lassign [split $load /] name pin
    set iterm [[$block findInst $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
      error "spares: $load is missing or already connected"
    }
    $iterm connect $net
  }
}

proc spare_flop {name near} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set register [$block findInst $near]
  if {$register eq "NULL"} {
    set register [$block findInst [string map {\\ ""} $near]]
  }
  if {$register eq "NULL"} {
    error "spares: no register $near"
  }
  set clock [clock_root [$register findITerm CLK]]
  if {$clock ni {clk apb_pclk}} {
    set clock clk
  }
  [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
  [$inst findITerm SCE] connect [[$block findBTerm scan_en] getNet]
}

proc spare_set {name kind x y cells args} {
  lappend ::spare_sets [list $name $kind $x $y $cells {*}$args]
}

# Writes the placed DEF, draws the plan and carries it out
proc place_spares {level lefs {options {}}} {
  write_def $::build/4_spares_input.def
  set plan $::build/4_spares.tcl
  set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
  set command [list $python scripts/spares.py $level --def $::build/4_spares_input.def --out $plan]
  foreach lef $lefs {
    lappend command --lef $lef
  }
  lappend command {*}$options
  puts [exec {*}$command]
  source $plan
  # The supply pins of the new cells join the grid's nets by the rules that
  # the grid stage recorded
  global_connect
  set gates {}
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
      incr flops
    } else {
      lappend gates [get_cells [$inst getName]]
    }
  }
  set_dont_touch $gates
  puts "spares: $::spare_count cells in [llength $::spare_sets] sets, $flops flops, [llength $gates] gates and ties dont_touch"
}
