# TopMetal2 spacing of the top's supply wiring, the first stage of ECO 2 on
# a grade's routed top of release 2.0
#
# The kit's rule TM2.bR: where at least one of two TopMetal2 lines is wider
# than 5.0 um and they run side by side over more than 50.0 um, they must be
# at least 5.0 um apart. Release 2.0's top breaks it in three places: the
# VDD and VSS tap rails along the north and south core edges lie 4.0 um
# apart over their whole length, and the first VDD strap lies 2.0 um from
# the west strip's VSS strap over the core's height.
#
# Each such pair is mended on one of its two lines: the line's facing edge
# is drawn back until the gap is the rule's space, except beside the via
# arrays and tap pins of its own net, whose TopMetal2 stays as it was. A
# line on which a piece so kept would itself run further than the rule's
# run cannot be narrowed; of two lines that can, the one that keeps less
# metal in the band is narrowed. So no via, pin, cell or signal wire moves,
# and only TopMetal2 shapes of the supply nets change.
#
# Inputs: ECO_BASE/final.odb and final.def. Outputs: ECO_OUT/final.odb,
# final.def and supply_edit.rpt.

set base $::env(ECO_BASE)
set out $::env(ECO_OUT)
file mkdir $out
file delete {*}[glob -nocomplain $out/final.* $out/supply_edit.rpt]

# The rule's values, from the kit's DRC rule table
set channel [open $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json]
set text [read $channel]
close $channel
set table [dict create]
foreach key {TM2_bR TM2_bR_w TM2_bR_cr TM2_a} {
  if {![regexp "\"$key\":\\s*(\[0-9.\]+)" $text -> value]} {
    error "supply edit: the kit's rule table has no $key"
  }
  dict set table $key $value
}

read_db $base/final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set layer [$tech findLayer TopMetal2]
set space [expr {round([dict get $table TM2_bR] * $dbu)}]
set wide [expr {round([dict get $table TM2_bR_w] * $dbu)}]
set run [expr {round([dict get $table TM2_bR_cr] * $dbu)}]
set min_width [expr {round([dict get $table TM2_a] * $dbu)}]
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# No signal may use TopMetal2 here: the stage mends supply wiring alone
set channel [open $base/final.def]
set in_nets 0
while {[gets $channel line] >= 0} {
  if {[string match "NETS *" $line]} {
    set in_nets 1
  } elseif {$line eq "END NETS"} {
    break
  } elseif {$in_nets && [regexp {(ROUTED|FIXED|NEW) TopMetal2\M} $line]} {
    error "supply edit: a signal net has wire on TopMetal2: [string trim $line]"
  }
}
close $channel
if {!$in_nets} {
  error "supply edit: the base DEF has no NETS section"
}

# Lines: the supply nets' TopMetal2 stripes {id net sbox x0 y0 x1 y1}.
# Kept: each net's TopMetal2 boxes that must stay, its via arrays' and its
# pins'.
proc supply_shapes {} {
  set lines {}
  set kept [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    dict lappend kept $name
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          foreach box [$sbox getViaBoxes] {
            if {[$box getTechLayer] eq $::layer} {
              dict lappend kept $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        } elseif {[$sbox getTechLayer] eq $::layer} {
          lappend lines [list [llength $lines] $name $sbox [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] eq $::layer} {
            dict lappend kept $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
  }
  return [list $lines $kept]
}

proc wider {line} {
  lassign $line id net sbox x0 y0 x1 y1
  return [expr {min($x1 - $x0, $y1 - $y0) > $::wide}]
}

# Pairs of lines that break the rule: {a b side gap} where side is the
# edge of a that faces b (n, s, e or w)
proc violations {lines} {
  set found {}
  foreach a $lines {
    lassign $a ida neta sa ax0 ay0 ax1 ay1
    foreach b $lines {
      lassign $b idb netb sb bx0 by0 bx1 by1
      if {$idb <= $ida || (![wider $a] && ![wider $b])} {
        continue
      }
      set xrun [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      set yrun [expr {min($ay1, $by1) - max($ay0, $by0)}]
      if {$xrun > $::run && $by0 >= $ay1 && $by0 - $ay1 < $::space} {
        lappend found [list $a $b n [expr {$by0 - $ay1}]]
      } elseif {$xrun > $::run && $ay0 >= $by1 && $ay0 - $by1 < $::space} {
        lappend found [list $a $b s [expr {$ay0 - $by1}]]
      } elseif {$yrun > $::run && $bx0 >= $ax1 && $bx0 - $ax1 < $::space} {
        lappend found [list $a $b e [expr {$bx0 - $ax1}]]
      } elseif {$yrun > $::run && $ax0 >= $bx1 && $ax0 - $bx1 < $::space} {
        lappend found [list $a $b w [expr {$ax0 - $bx1}]]
      }
    }
  }
  return $found
}

# Union of intervals
proc merge_intervals {intervals} {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval lo hi
    if {[llength $merged] && $lo <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $hi)}]
    } else {
      lappend merged [list $lo $hi]
    }
  }
  return $merged
}

# The plan for narrowing a line on one side by depth: the narrowed line and
# the pieces of the band kept for its net's vias and pins, or "" where a
# kept piece would run further than the rule allows or the line would fall
# under the minimum width
proc narrowing {line side depth kept} {
  lassign $line id net sbox x0 y0 x1 y1
  switch $side {
    n {set band [list $x0 [expr {$y1 - $depth}] $x1 $y1]; set rest [list $x0 $y0 $x1 [expr {$y1 - $depth}]]}
    s {set band [list $x0 $y0 $x1 [expr {$y0 + $depth}]]; set rest [list $x0 [expr {$y0 + $depth}] $x1 $y1]}
    e {set band [list [expr {$x1 - $depth}] $y0 $x1 $y1]; set rest [list $x0 $y0 [expr {$x1 - $depth}] $y1]}
    w {set band [list $x0 $y0 [expr {$x0 + $depth}] $y1]; set rest [list [expr {$x0 + $depth}] $y0 $x1 $y1]}
  }
  lassign $band bx0 by0 bx1 by1
  lassign $rest rx0 ry0 rx1 ry1
  if {min($rx1 - $rx0, $ry1 - $ry0) < $::min_width} {
    return ""
  }
  set along [expr {$side in {n s} ? "x" : "y"}]
  set intervals {}
  foreach box [dict get $kept $net] {
    lassign $box kx0 ky0 kx1 ky1
    if {$kx0 < $bx1 && $kx1 > $bx0 && $ky0 < $by1 && $ky1 > $by0} {
      lappend intervals [expr {$along eq "x" ? [list [expr {max($kx0, $bx0)}] [expr {min($kx1, $bx1)}]] : [list [expr {max($ky0, $by0)}] [expr {min($ky1, $by1)}]]}]
    }
  }
  set pieces {}
  set length 0
  foreach interval [merge_intervals $intervals] {
    lassign $interval lo hi
    if {$hi - $lo > $::run} {
      return ""
    }
    incr length [expr {$hi - $lo}]
    lappend pieces [expr {$along eq "x" ? [list $lo $by0 $hi $by1] : [list $bx0 $lo $bx1 $hi]}]
  }
  return [list $rest $pieces $length]
}

lassign [supply_shapes] lines kept
set report [open $out/supply_edit.rpt w]
puts $report "TopMetal2 supply lines: [llength $lines]; rule TM2.bR: space [um $space] um beside a line wider than [um $wide] um over a run of more than [um $run] um"
set before [violations $lines]
puts $report "Pairs that break it before: [llength $before]"
set edits 0
foreach violation $before {
  lassign $violation a b side gap
  set depth [expr {$space - $gap}]
  set opposite [dict get {n s s n e w w e} $side]
  set choices {}
  foreach {line facing other} [list $a $side $b $b $opposite $a] {
    set plan [narrowing $line $facing $depth $kept]
    if {$plan ne ""} {
      lappend choices [list [lindex $plan 2] [lindex $line 1] $line $facing $plan $other]
    }
  }
  if {![llength $choices]} {
    error "supply edit: neither line of the pair [lindex $a 1] ([um [lindex $a 3]] [um [lindex $a 4]] [um [lindex $a 5]] [um [lindex $a 6]]) and [lindex $b 1] ([um [lindex $b 3]] [um [lindex $b 4]] [um [lindex $b 5]] [um [lindex $b 6]]) can be narrowed"
  }
  lassign [lindex [lsort -index 0 -integer $choices] 0] length net line facing plan other
  lassign $line id net sbox x0 y0 x1 y1
  lassign $plan rest pieces
  set swire [$sbox getSWire]
  set type [$sbox getWireShapeType]
  odb::dbSBox_destroy $sbox
  odb::dbSBox_create $swire $layer {*}$rest $type
  foreach piece $pieces {
    odb::dbSBox_create $swire $layer {*}$piece $type
  }
  incr edits
  puts $report "\n$net line ([um $x0] [um $y0] [um $x1] [um $y1]), [um $gap] um from [lindex $other 1] line ([um [lindex $other 3]] [um [lindex $other 4]] [um [lindex $other 5]] [um [lindex $other 6]])"
  puts $report "  drawn back [um $depth] um on its [dict get {n north s south e east w west} $facing] edge to ([join [lmap value $rest {um $value}]]),\
    with [llength $pieces] pieces of [um $length] um in all kept for its vias and pins:"
  foreach piece $pieces {
    puts $report "    ([join [lmap value $piece {um $value}]])"
  }
}

# Checks: no pair left, every via and pin still on its net's TopMetal2
lassign [supply_shapes] lines after_kept
set left [violations $lines]
if {[llength $left]} {
  error "supply edit: [llength $left] pairs still break TM2.bR, the first [lindex $left 0]"
}
proc covered {box rects} {
  # The part of box that rects do not cover, by vertical slabs
  lassign $box x0 y0 x1 y1
  set xs [list $x0 $x1]
  foreach rect $rects {
    lassign $rect rx0 ry0 rx1 ry1
    foreach x [list $rx0 $rx1] {
      if {$x > $x0 && $x < $x1} {
        lappend xs $x
      }
    }
  }
  set xs [lsort -integer -unique $xs]
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans {}
    foreach rect $rects {
      lassign $rect rx0 ry0 rx1 ry1
      if {$rx0 <= $left && $rx1 >= $right && $ry1 > $y0 && $ry0 < $y1} {
        lappend spans [list [expr {max($ry0, $y0)}] [expr {min($ry1, $y1)}]]
      }
    }
    set spans [merge_intervals $spans]
    if {[llength $spans] != 1 || [lindex $spans 0] ne [list $y0 $y1]} {
      return 0
    }
  }
  return 1
}
dict for {net boxes} $kept {
  set rects {}
  foreach line $lines {
    if {[lindex $line 1] eq $net} {
      lappend rects [lrange $line 3 6]
    }
  }
  foreach box $boxes {
    if {![covered $box $rects]} {
      error "supply edit: $net's TopMetal2 box ([join [lmap value $box {um $value}]]) of a via or pin is no longer covered by its lines"
    }
  }
}
if {[dict get $kept VDD] ne [dict get $after_kept VDD] || [dict get $kept VSS] ne [dict get $after_kept VSS]} {
  error "supply edit: the via arrays or pins changed"
}
puts $report "\nPairs mended: $edits; pairs that break the rule after: 0; every via array's and tap pin's TopMetal2 lies on its net's lines"

write_db $out/final.odb
write_def $out/final.def

# Against the base DEF: only TopMetal2 stripes of the supply nets differ
proc def_lines {file} {
  set channel [open $file]
  set outside {}
  set special {}
  set in_special 0
  while {[gets $channel line] >= 0} {
    if {[string match "SPECIALNETS *" $line]} {
      set in_special 1
    } elseif {$line eq "END SPECIALNETS"} {
      set in_special 0
    } elseif {$in_special} {
      # One shape per line, the first without its ROUTED or NEW keyword
      regsub {^\s*(\+ ROUTED|NEW)\s+} $line {} shape
      regsub {\s*;$} $shape {} shape
      lappend special $shape
      continue
    }
    lappend outside $line
  }
  close $channel
  return [list $outside $special]
}
lassign [def_lines $base/final.def] base_outside base_special
lassign [def_lines $out/final.def] new_outside new_special
if {$base_outside ne $new_outside} {
  error "supply edit: the DEF differs outside its special nets"
}
set stripe {^TopMetal2 [0-9]+ \+ SHAPE STRIPE \( [-0-9]+ [-0-9]+ \) \( [-0-9]+ [-0-9]+ \)$}
set removed [lsearch -all -inline -not -regexp [lsort $base_special] $stripe]
set added [lsearch -all -inline -not -regexp [lsort $new_special] $stripe]
if {$removed ne $added} {
  error "supply edit: special wiring other than TopMetal2 stripes differs from the base DEF"
}
set stripes_before [llength [lsearch -all -regexp $base_special $stripe]]
set stripes_after [llength [lsearch -all -regexp $new_special $stripe]]
puts $report "DEF against the base: the same but for TopMetal2 stripes of the supply nets ($stripes_before before, $stripes_after after)"
close $report
puts "supply edit: $edits pairs mended, see [file tail $out]/supply_edit.rpt"
