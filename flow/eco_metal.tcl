# Metal-only ECO on a routed level, from an edit file that rewires spares

set ::timing_corners {slow fast}
set ::clock_tree_built 1
set level $::env(ECO_LEVEL)
set base $::env(ECO_BASE)
set out $::env(ECO_OUT)
source flow/common.tcl

# Outputs of an earlier run go first, so that a failed run leaves none
file mkdir $out
file delete {*}[glob -nocomplain $out/final.* $out/final_supplies.v $out/eco_start.def $out/eco_route.def $out/eco_drc*.rpt $out/eco_antenna.rpt $out/eco_nets.rpt]

# The top's setup reads the lane's views from the grade's lane folder. The
# ECO top is timed with the ECO lane's Liberty, so its setup is given a
# build folder in which the lane's views are a link to ECO_LANE_VIEWS.
if {$level eq "hib"} {
  set setup_build $out/setup
  file delete -force $setup_build
  file mkdir $setup_build/[graded hib_lane]
  file link -symbolic $setup_build/[graded hib_lane]/views [file normalize $::env(ECO_LANE_VIEWS)]
  set ::env(BUILD) $setup_build
}
source flow/$level/setup.tcl
set ::build $out
if {$level eq "hib"} {
  file delete -force $setup_build
}

read_db $base/final.odb
set_wire_values
read_constraints constraints/[graded $::level].func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top_layer [$tech findLayer Metal3]
set next_layer [$tech findLayer Metal4]
write_def $out/eco_start.def

# Nets with wire on a held layer stay fixed while the router works. The
# others may give way on Metal1 to Metal3 where a spare's pin lies under
# their wire, and are reported as rerouted.
set handle [open $out/eco_start.def]
set start_text [read $handle]
close $handle
set held_nets {}
foreach entry [lrange [split [string map [list "\n    - " \x01] [string range $start_text [string first "\nNETS " $start_text] end]] \x01] 1 end] {
  if {[regexp {(?:ROUTED|FIXED|NEW) (?:Metal4|Metal5|TopMetal1|TopMetal2)\M|\m(?:Via3|Via4|TopVia1|TopVia2)} $entry]} {
    dict set held_nets [lindex [split $entry " "] 0] 1
  }
}
unset start_text

# Edit commands
set touched {}
set allowances {}
set used_spares {}

proc find_pin {pin} {
  set split [string last / $pin]
  set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$split < 1 || $inst eq "NULL"} {
    error "ECO: no instance for pin $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
    error "ECO: no signal pin $pin"
  }
  if {[$inst isDoNotTouch]} {
    error "ECO: $pin belongs to a dont_touch instance, so use_spare must come first"
  }
  return $iterm
}

proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    error "ECO: [$iterm getName] is already on [$net getName]"
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::touched [$old getName] $old
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

proc use_spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {![string match spare_* $name] || $inst eq "NULL"} {
    error "ECO: $name is not a spare instance"
  }
  $inst setDoNotTouch false
  lappend ::used_spares [$inst getName]
}

proc connect_pin {pin net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "ECO: no signal net $net_name for $pin"
  }
  move_pin [find_pin $pin] $net
}

proc connect_new_net {pin net_name} {
  if {[[ord::get_db_block] findNet $net_name] ne "NULL"} {
    error "ECO: net $net_name exists already"
  }
  move_pin [find_pin $pin] [odb::dbNet_create [ord::get_db_block] $net_name]
}

proc allow_layer {net_name layer reason} {
  if {$layer ne [$::next_layer getName]} {
    error "ECO: $net_name may take [$::next_layer getName] at most, not $layer"
  }
  if {[string trim $reason] eq ""} {
    error "ECO: the allowance of $net_name has no reason"
  }
  dict set ::allowances $net_name $reason
}

# Routing of the touched nets
set wire_opcodes {}
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set wire_opcodes [set ::odb::dbWireDecoder_$name] $name
}

# Paths of a wire as {layer type rule items}, each item one of {point x y},
# {point x y extension}, {via VIA}, {techvia VIA} or {rect dx0 dy0 dx1 dy1};
# references to pins are dropped
proc wire_paths {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  while {[set opcode [dict get $::wire_opcodes [$decoder next]]] ne "END_DECODE"} {
    switch $opcode {
      PATH {
        if {[info exists layer]} {
          lappend paths [list $layer $type $rule $items]
        }
        set layer [$decoder getLayer]
        set type [$decoder getWireType]
        set rule NULL
        set items {}
      }
      RULE {
        set rule [$decoder getRule]
      }
      POINT {
        lappend items [list point {*}[$decoder getPoint]]
      }
      POINT_EXT {
        lappend items [list point {*}[$decoder getPoint_ext]]
      }
      VIA {
        lappend items [list via [$decoder getVia]]
      }
      TECH_VIA {
        lappend items [list techvia [$decoder getTechVia]]
      }
      RECT {
        lappend items [list rect {*}[$decoder getRect]]
      }
      ITERM - BTERM {
      }
      default {
        error "ECO: the wire of [[$wire getNet] getName] has a $opcode path, which the stage cannot take apart"
      }
    }
  }
  if {[info exists layer]} {
    lappend paths [list $layer $type $rule $items]
  }
  return $paths
}

proc append_paths {net paths} {
  set encoder [odb::dbWireEncoder]
  if {[$net getWire] eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append [$net getWire]
  }
  foreach path $paths {
    lassign $path layer type rule items
    if {$rule eq "NULL"} {
      $encoder newPath $layer $type
    } else {
      $encoder newPath $layer $type $rule
    }
    foreach item $items {
      switch [lindex $item 0] {
        point {
          $encoder addPoint {*}[lrange $item 1 end]
        }
        via {
          $encoder addVia [lindex $item 1]
        }
        techvia {
          $encoder addTechVia [lindex $item 1]
        }
        rect {
          $encoder addRect {*}[lrange $item 1 end]
        }
      }
    }
  }
  $encoder end
}

proc held_layer {layer} {
  return [expr {[$layer getRoutingLevel] > [$::top_layer getRoutingLevel]}]
}

# Segments, vias and patches of a path, each as {held path boxes via}, where
# path draws the piece alone, boxes are its shapes {layer x0 y0 x1 y1} and
# via is {VIA x y} for a via
proc path_pieces {path} {
  lassign $path layer type rule items
  set width [expr {$rule eq "NULL" ? [$layer getWidth] : [$rule getWidth]}]
  set pieces {}
  set previous {}
  foreach item $items {
    switch [lindex $item 0] {
      point {
        if {[llength $previous]} {
          lassign $previous - x0 y0 extension0
          lassign $item - x1 y1 extension1
          set half [expr {$width / 2}]
          set extension0 [expr {$extension0 eq "" ? $half : $extension0}]
          set extension1 [expr {$extension1 eq "" ? $half : $extension1}]
          if {$x0 > $x1 || $y0 > $y1} {
            lassign [list $x1 $y1 $extension1 $x0 $y0 $extension0] x0 y0 extension0 x1 y1 extension1
          }
          if {$x0 == $x1} {
            set box [list $layer [expr {$x0 - $half}] [expr {$y0 - $extension0}] [expr {$x1 + $half}] [expr {$y1 + $extension1}]]
          } else {
            set box [list $layer [expr {$x0 - $extension0}] [expr {$y0 - $half}] [expr {$x1 + $extension1}] [expr {$y1 + $half}]]
          }
          lappend pieces [list [held_layer $layer] [list $layer $type $rule [list $previous $item]] [list $box] {}]
        }
        set previous $item
      }
      via - techvia {
        set via [lindex $item 1]
        lassign $previous - x y
        set boxes [lmap box [$via getBoxes] {
          list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }]
        lappend pieces [list [held_layer [$via getTopLayer]] [list $layer $type $rule [list $previous $item]] $boxes [list $via $x $y]]
        set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
        set width [$layer getWidth]
      }
      rect {
        lassign $previous - x y
        lassign $item - dx0 dy0 dx1 dy1
        set box [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
        lappend pieces [list [held_layer $layer] [list $layer $type $rule [list $previous $item]] [list $box] {}]
      }
    }
  }
  return $pieces
}

proc touching {boxes others} {
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    foreach other $others {
      lassign $other other_layer a0 b0 a1 b1
      if {$layer eq $other_layer && $x0 <= $a1 && $a0 <= $x1 && $y0 <= $b1 && $b0 <= $y1} {
        return 1
      }
    }
  }
  return 0
}

proc distance {boxes others} {
  set nearest {}
  foreach box $boxes {
    lassign $box - x0 y0 x1 y1
    foreach other $others {
      lassign $other - a0 b0 a1 b1
      set gap [expr {max(0, $a0 - $x1, $x0 - $a1) + max(0, $b0 - $y1, $y0 - $b1)}]
      if {$nearest eq "" || $gap < $nearest} {
        set nearest $gap
      }
    }
  }
  return $nearest
}

# Label of the connected group of each item, from lists of boxes that touch
# on a layer
proc connected {items} {
  set labels {}
  for {set i 0} {$i < [llength $items]} {incr i} {
    lappend labels $i
  }
  for {set i 0} {$i < [llength $items]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $items]} {incr j} {
      set keep [lindex $labels $i]
      set drop [lindex $labels $j]
      if {$keep != $drop && [touching [lindex $items $i] [lindex $items $j]]} {
        set labels [lmap label $labels {expr {$label == $drop ? $keep : $label}}]
      }
    }
  }
  return $labels
}

# A touched net loses its wire, but its wire on held layers is kept as its
# special wiring, fixed for the router, with a temporary pin on the Metal3
# enclosure of each Via3. The pins are grouped by the part of the old route
# below Metal4 that joined them, and each group is routed as a net of its
# own, so that the router does not join two landings of one island again.
proc take_apart {nets} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach net $nets {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set held {}
    set free {}
    foreach path [wire_paths $wire] {
      set pieces [path_pieces $path]
      if {![llength $pieces]} {
        set pieces [list [list [held_layer [lindex $path 0]] $path {} {}]]
      } elseif {[llength [lsort -unique [lmap piece $pieces {lindex $piece 0}]]] == 1} {
        set pieces [list [list [lindex $pieces 0 0] $path [concat {*}[lmap piece $pieces {lindex $piece 2}]] \
          [concat {*}[lmap piece $pieces {lrange $piece 3 3}]]]]
      } else {
        set pieces [lmap piece $pieces {lreplace $piece 3 3 [lrange $piece 3 3]}]
      }
      foreach piece $pieces {
        lassign $piece on_held_layer path boxes vias
        if {$on_held_layer} {
          lappend held [list $path $boxes [lsearch -all -inline -not $vias {}]]
        } else {
          lappend free [list $path $boxes]
        }
      }
    }
    odb::dbWire_destroy $wire
    if {![llength $held]} {
      continue
    }

    # Islands and their landings
    set islands [connected [lmap item $held {lindex $item 1}]]
    set landings {}
    foreach item $held island $islands {
      foreach via [lindex $item 2] {
        lassign $via via x y
        if {[$via getBottomLayer] ne $::top_layer} {
          continue
        }
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $::top_layer} {
            lappend landings [list $island [list $::top_layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] $x $y]
          }
        }
      }
    }
    if {![llength $landings]} {
      error "ECO: $name has wire above [$::top_layer getName] that no Via3 joins to the layers below"
    }

    # Pins, each {term boxes driver gate_area}
    set pins {}
    foreach iterm [$net getITerms] {
      set gate_area 0
      set mterm [$iterm getMTerm]
      if {[$iterm isInputSignal] && [$mterm hasDefaultAntennaModel]} {
        foreach {area layer} [join [[$mterm getDefaultAntennaModel] getGateArea]] {
          set gate_area [expr {$gate_area + $area}]
        }
      }
      set boxes [lmap shape [$iterm getGeometries] {
        lassign $shape layer rect
        list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      }]
      lappend pins [list $iterm $boxes [$iterm isOutputSignal] $gate_area]
    }
    foreach bterm [$net getBTerms] {
      set boxes {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend pins [list $bterm $boxes [expr {[$bterm getIoType] eq "INPUT"}] 0]
    }
    foreach pin $pins {
      foreach item $held {
        if {[touching [lindex $pin 1] [lindex $item 1]]} {
          error "ECO: a pin of $name lies on its wire above [$::top_layer getName]"
        }
      }
    }

    # Groups of pins and landings that the old route below Metal4 joined,
    # each {pins landings boxes driver gate_area wire_area}
    set items [concat [lmap item $free {lindex $item 1}] [lmap pin $pins {lindex $pin 1}] [lmap landing $landings {list [lindex $landing 1]}]]
    set members {}
    set index 0
    foreach label [connected $items] {
      dict lappend members $label $index
      incr index
    }
    set first_pin [llength $free]
    set first_landing [expr {$first_pin + [llength $pins]}]
    set route_groups {}
    foreach indices [dict values $members] {
      set group [list {} {} {} 0 0 0]
      foreach index $indices {
        lset group 2 [concat [lindex $group 2] [lindex $items $index]]
        if {$index >= $first_landing} {
          lset group 1 end+1 [expr {$index - $first_landing}]
        } elseif {$index >= $first_pin} {
          set pin [lindex $pins [expr {$index - $first_pin}]]
          lset group 0 end+1 [expr {$index - $first_pin}]
          lset group 3 [expr {[lindex $group 3] || [lindex $pin 2]}]
          lset group 4 [expr {[lindex $group 4] + [lindex $pin 3]}]
        } else {
          foreach box [lindex $items $index] {
            lassign $box layer x0 y0 x1 y1
            if {[$layer getRoutingLevel] > 0} {
              lset group 5 [expr {[lindex $group 5] + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
            }
          }
        }
      }
      lappend route_groups $group
    }

    # Pins away from every landing, the pins that the net gains among them,
    # go to the nearest group with a landing. The Metal1 to Metal3 wire of a
    # group without the driver reaches a diffusion only through Via3, so
    # such a group takes a pin only while its gates carry the wire to it
    # (twice the gap on Metal3) under the cumulative antenna ratio.
    set merged {}
    set loose {}
    foreach group $route_groups {
      if {[llength [lindex $group 1]]} {
        lappend merged $group
      } else {
        lappend loose $group
      }
    }
    set ratio [expr {[$::top_layer hasDefaultAntennaRule] ? [[$::top_layer getDefaultAntennaRule] getCAR] : 0}]
    set width [expr {double([$::top_layer getWidth]) / $dbu}]
    foreach group [lsort -decreasing -integer -index 3 $loose] {
      set nearest {}
      set best {}
      for {set i 0} {$i < [llength $merged]} {incr i} {
        set gap [expr {double([distance [lindex $group 2] [lindex $merged $i 2]]) / $dbu}]
        set wire [expr {[lindex $merged $i 5] + [lindex $group 5] + 2 * $gap * $width}]
        set gates [expr {[lindex $merged $i 4] + [lindex $group 4]}]
        set protected [expr {[lindex $merged $i 3] || [lindex $group 3] || $ratio <= 0 || $wire <= $ratio * $gates}]
        if {$protected && ($best eq "" || $gap < $best)} {
          set best $gap
          set nearest $i
        }
      }
      if {$nearest eq ""} {
        error "ECO: no group of $name can take [[lindex $pins [lindex $group 0 0] 0] getName] within the antenna rules"
      }
      set target [lindex $merged $nearest]
      lset merged $nearest [list [concat [lindex $target 0] [lindex $group 0]] [lindex $target 1] \
        [concat [lindex $target 2] [lindex $group 2]] [expr {[lindex $target 3] || [lindex $group 3]}] \
        [expr {[lindex $target 4] + [lindex $group 4]}] [expr {[lindex $target 5] + [lindex $group 5] + $best * $width}]]
    }

    # Landings whose pins all left the net. A group left with one landing
    # joins the nearest group with pins, which closes a loop through its
    # island, because a bare Via3 enclosure is below the minimum area of
    # Metal3. A group left with several is routed alone, as it may be the
    # only bridge between two islands.
    set live {}
    set bridges {}
    set dead {}
    foreach group $merged {
      if {[llength [lindex $group 0]]} {
        lappend live $group
      } elseif {[llength [lindex $group 1]] > 1} {
        lappend bridges $group
      } else {
        lappend dead $group
      }
    }
    if {![llength $live]} {
      error "ECO: $name keeps wire above [$::top_layer getName] but has no pin left"
    }
    foreach group $dead {
      set nearest 0
      set best {}
      for {set i 0} {$i < [llength $live]} {incr i} {
        set gap [distance [lindex $group 2] [lindex $live $i 2]]
        if {$best eq "" || $gap < $best} {
          set best $gap
          set nearest $i
        }
      }
      lset live $nearest 1 [concat [lindex $live $nearest 1] [lindex $group 1]]
    }
    set route_groups [concat $live $bridges]

    # Every group must reach every other through the islands
    set reach [lmap group $route_groups {lsort -unique [lmap landing [lindex $group 1] {lindex $landings $landing 0}]}]
    set joined [lindex $reach 0]
    set left [lrange $reach 1 end]
    while {[llength $left]} {
      set next {}
      foreach group_islands $left {
        set meets 0
        foreach island $group_islands {
          incr meets [expr {$island in $joined}]
        }
        if {$meets} {
          lappend joined {*}$group_islands
        } else {
          lappend next $group_islands
        }
      }
      if {[llength $next] == [llength $left]} {
        error "ECO: the routes of $name would not join through its wire above [$::top_layer getName]"
      }
      set left $next
    }

    # Kept wire as special wiring, landings as pins. Of a landing's Via3
    # only the Metal4 enclosure goes into the wiring: its Metal3 enclosure
    # is drawn as the pin, which may belong to a temporary net, and a cut
    # without that enclosure fails the router's enclosure rule.
    set swire [odb::dbSWire_create $net FIXED]
    foreach item $held {
      foreach piece [path_pieces [lindex $item 0]] {
        lassign $piece - - boxes via
        if {![llength $via]} {
          odb::dbSBox_create $swire {*}[lindex $boxes 0] NONE
        } elseif {[[lindex $via 0] getBottomLayer] ne $::top_layer} {
          odb::dbSBox_create $swire {*}$via NONE
        } else {
          foreach box $boxes {
            if {[lindex $box 0] eq [[lindex $via 0] getTopLayer]} {
              odb::dbSBox_create $swire {*}$box NONE
            }
          }
        }
      }
    }
    set part_nets {}
    set pin_terms {}
    set index 0
    foreach group $route_groups {
      lassign $group group_pins group_landings
      if {$index == 0} {
        set target $net
      } else {
        set target [odb::dbNet_create $block "${name}_held_part_$index"]
        $target setSigType [$net getSigType]
        lappend part_nets $target
        dict set ::part_names [$target getName] $name
        foreach pin $group_pins {
          set term [lindex $pins $pin 0]
          if {[string match *dbITerm $term]} {
            set inst [$term getInst]
            if {[$inst isDoNotTouch]} {
              $inst setDoNotTouch false
              lappend ::untouchable $inst
            }
            $term disconnect
          }
          $term connect $target
        }
      }
      foreach landing $group_landings {
        set bterm [odb::dbBTerm_create $target "${name}_held_landing_[llength $pin_terms]"]
        $bterm setSigType SIGNAL
        $bterm setIoType OUTPUT
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin {*}[lindex $landings $landing 1]
        $bpin setPlacementStatus FIRM
        lappend pin_terms $bterm
      }
      incr index
    }
    dict set ::open_parts $name [dict create net $net kept [lmap item $held {lindex $item 0}] swire $swire \
      part_nets $part_nets pin_terms $pin_terms landings [lmap landing $landings {lrange $landing 1 3}]]
    dict set ::kept_parts $name [dict create islands [llength [lsort -unique $islands]] landings [llength $landings] \
      routes [llength $route_groups] joined [llength $dead] bridges [llength $bridges]]
  }
}

# The router may end a route anywhere on a landing's pin, or pass over it,
# and so meet the Via3 by overlap alone. The route then gets a path end at
# the via's centre, as the router's own joints have: a loose end beyond
# the centre is drawn back to it, a segment across it is cut there, and
# an end short of it is joined to it on Metal3, all inside metal already
# drawn.
proc join_landings {paths landings} {
  foreach landing $landings {
    lassign $landing box x y
    lassign $box - x0 y0 x1 y1

    # Ends on Metal3 and the paths that use them
    set uses {}
    foreach path $paths {
      lassign $path layer - - items
      foreach item $items {
        switch [lindex $item 0] {
          point {
            set point [lrange $item 1 2]
            if {$layer eq $::top_layer} {
              dict incr uses $point
            }
          }
          via - techvia {
            set via [lindex $item 1]
            if {$::top_layer in [list [$via getBottomLayer] [$via getTopLayer]]} {
              dict incr uses $point 2
            }
            set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
          }
        }
      }
    }
    if {[dict exists $uses [list $x $y]]} {
      continue
    }

    set inside {}
    set index 0
    set joined 0
    foreach path $paths {
      lassign $path layer type rule items
      if {$layer ne $::top_layer || [llength [lsearch -all -inline -not -index 0 $items point]]} {
        incr index
        continue
      }
      for {set position 1} {$position < [llength $items] && !$joined} {incr position} {
        lassign [lindex $items $position-1] - a0 b0
        lassign [lindex $items $position] - a1 b1
        foreach {a b} [list $a0 $b0 $a1 $b1] {
          if {$x0 <= $a && $a <= $x1 && $y0 <= $b && $b <= $y1 && ($inside eq "" || $a == $x || $b == $y)} {
            set inside [list $a $b]
          }
        }
        if {$x < min($a0, $a1) || $x > max($a0, $a1) || $y < min($b0, $b1) || $y > max($b0, $b1)} {
          continue
        }
        set joined 1
        if {$position == [llength $items] - 1 && [dict get $uses [list $a1 $b1]] == 1 && $x0 <= $a1 && $a1 <= $x1 && $y0 <= $b1 && $b1 <= $y1} {
          lset paths $index 3 $position [list point $x $y]
        } elseif {$position == 1 && [dict get $uses [list $a0 $b0]] == 1 && $x0 <= $a0 && $a0 <= $x1 && $y0 <= $b0 && $b0 <= $y1} {
          lset paths $index 3 0 [list point $x $y]
        } else {
          set first [list [lindex $path 0] $type $rule [linsert [lrange $items 0 $position-1] end [list point $x $y]]]
          set second [list $layer $type $rule [linsert [lrange $items $position end] 0 [list point $x $y]]]
          set paths [lreplace $paths $index $index $first $second]
        }
      }
      if {$joined} {
        break
      }
      incr index
    }
    if {$joined || $inside eq ""} {
      continue
    }
    lassign $inside a b
    set items [list [list point $a $b]]
    if {$a != $x && $b != $y} {
      lappend items [list point $a $y]
    }
    lappend items [list point $x $y]
    lappend paths [list $::top_layer ROUTED NULL $items]
  }
  return $paths
}

# Each kept net becomes one regular routed net again: its new routes, then
# its kept paths exactly as they were
proc put_together {} {
  dict for {name part} $::open_parts {
    set net [dict get $part net]
    foreach bterm [dict get $part pin_terms] {
      odb::dbBTerm_destroy $bterm
    }
    set paths {}
    if {[$net getWire] ne "NULL"} {
      set paths [wire_paths [$net getWire]]
      odb::dbWire_destroy [$net getWire]
    }
    foreach part_net [dict get $part part_nets] {
      if {[$part_net getWire] ne "NULL"} {
        lappend paths {*}[wire_paths [$part_net getWire]]
      }
      foreach iterm [$part_net getITerms] {
        $iterm disconnect
        $iterm connect $net
      }
      foreach bterm [$part_net getBTerms] {
        $bterm connect $net
      }
      odb::dbNet_destroy $part_net
    }
    odb::dbSWire_destroy [dict get $part swire]
    append_paths $net [concat [join_landings $paths [dict get $part landings]] [dict get $part kept]]
  }
  foreach inst $::untouchable {
    $inst setDoNotTouch true
  }
  set ::open_parts {}
  set ::untouchable {}
}

# The detailed router takes the top layer of set_routing_layers as its own
# and routes again every net with wire above it. The wire of every other net
# with a held layer is therefore set FIXED while it runs, and back to ROUTED
# after.
proc route_nets {nets report} {
  set routed {}
  foreach net $nets {
    dict set routed [$net getName] 1
  }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL" && [$net getWireType] eq "ROUTED" && ![dict exists $routed [$net getName]]
        && [dict exists $::held_nets [$net getName]]} {
      $net setWireType FIXED
      lappend held $net
    }
  }
  detailed_route -output_drc $report -droute_end_iter 64 -or_seed 0 -verbose 1
  foreach net $held {
    $net setWireType ROUTED
  }
}

# Violations in a report of the detailed router, and the nets they name
proc drc_violations {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set count [regexp -all -line {^\s*violation type:} $text]
  if {!$count && [string trim $text] ne ""} {
    error "$file: unread report"
  }
  set nets [lsort -unique [regexp -all -inline {net:\S+} $text]]
  return [list $count [lmap net $nets {string range $net 4 end}]]
}

# Entries of DEF sections by name, and the text outside them
proc def_entries {file sections} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set result {}
  set outside {}
  set from 0
  foreach section $sections {
    set start [string first "\n$section " $text $from]
    set end [string first "\nEND $section\n" $text $start]
    if {$start < 0 || $end < 0 || ![scan [string range $text $start+1 $start+60] "$section %d" count]} {
      error "$file: no $section section"
    }
    append outside [string range $text $from $start]
    set from $end
    set entries {}
    foreach entry [lrange [split [string map [list "\n    - " \x01] [string range $text $start $end]] \x01] 1 end] {
      dict set entries [lindex [split $entry " "] 0] $entry
    }
    if {[dict size $entries] != $count} {
      error "$file: [dict size $entries] entries read in $section of $count"
    }
    dict set result $section $entries
  }
  dict set result outside [append outside [string range $text $from end]]
  return $result
}

# Wire length in um on each layer, via count of each cut layer, and the
# highest routing level of a net's DEF entry
proc net_wire {entry} {
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set lengths {}
  set vias {}
  set top 0
  foreach statement [regexp -all -inline -line {(?:\+ ROUTED|NEW) .*$} $entry] {
    regsub {^(\+ ROUTED|NEW) } $statement {} statement
    regsub {RECT \([^)]*\)} $statement {} statement
    set layer [$tech findLayer [lindex $statement 0]]
    if {$layer eq "NULL"} {
      error "unread wire: $statement"
    }
    set top [expr {max($top, [$layer getRoutingLevel])}]
    set length 0
    set previous {}
    foreach {- x y} [regexp -all -inline {\( (\S+) (\S+)(?: \S+)? \)} $statement] {
      if {$x eq "*"} {
        set x [lindex $previous 0]
      }
      if {$y eq "*"} {
        set y [lindex $previous 1]
      }
      if {[llength $previous]} {
        incr length [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
      }
      set previous [list $x $y]
    }
    dict incr lengths [$layer getName] $length
    set last [lindex [string trimright $statement " ;"] end]
    if {$last ne ")" && ![string is integer $last]} {
      set via [$tech findVia $last]
      if {$via eq "NULL"} {
        set via [$block findVia $last]
      }
      if {$via eq "NULL"} {
        error "unread via $last"
      }
      dict incr vias [[[$via getBottomLayer] getUpperLayer] getName]
      set top [expr {max($top, [[$via getTopLayer] getRoutingLevel])}]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  dict for {name length} $lengths {
    dict set lengths $name [expr {double($length) / $dbu}]
  }
  return [list $lengths $vias $top]
}

# Statements of a net's DEF entry that draw on a held layer: wires and
# patches on such a layer whole, and a via up to one as its path's layer,
# last point and via
proc held_statements {entry} {
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set held {}
  foreach statement [regexp -all -inline -line {(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW) .*$} $entry] {
    regsub {^(\+ \S+|NEW) } $statement {} statement
    set statement [string trimright $statement " ;"]
    set layer [$tech findLayer [lindex $statement 0]]
    if {$layer eq "NULL"} {
      error "unread wire: $statement"
    }
    if {[held_layer $layer]} {
      lappend held $statement
      continue
    }
    set last [lindex $statement end]
    if {$last eq ")" || [string is integer $last]} {
      continue
    }
    set via [$tech findVia $last]
    if {$via eq "NULL"} {
      set via [$block findVia $last]
    }
    if {$via eq "NULL"} {
      error "unread via $last"
    }
    if {![held_layer [$via getTopLayer]]} {
      continue
    }
    set point {}
    regsub {RECT \([^)]*\)} $statement {} points
    foreach {- x y} [regexp -all -inline {\( (\S+) (\S+)(?: \S+)? \)} $points] {
      set point [list [expr {$x eq "*" ? [lindex $point 0] : $x}] [expr {$y eq "*" ? [lindex $point 1] : $y}]]
    }
    lappend held "[$layer getName] ( [join $point] ) $last"
  }
  return $held
}

# Edits, and routes of the touched nets on Metal1 to Metal3
# Metal1 carries the rails and is reached at the pins only. Global routing
# accepts congestion, so that a net that does not fit reaches the detailed
# router, whose violations name it.
set bottom_layer [lindex [split $::signal_layers -] 0]
set_routing_layers -signal $bottom_layer-[$top_layer getName] -clock $bottom_layer-[$top_layer getName]
global_route -start_incremental
source $::env(ECO_EDITS)
set open_parts {}
set kept_parts {}
set part_names {}
set untouchable {}
take_apart [dict values $touched]
global_route -end_incremental -allow_congestion
route_nets [dict values $touched] $out/eco_drc.rpt
put_together
puts "ECO: [llength $used_spares] spares used, [dict size $touched] nets routed again"
set totals {}
dict for {name part} $kept_parts {
  dict for {key count} $part {
    dict incr totals $key $count
  }
}
if {[dict size $kept_parts]} {
  puts "ECO: [dict size $kept_parts] nets keep their wire above [$top_layer getName]: [dict get $totals islands] islands\
    with [dict get $totals landings] landings on [$top_layer getName], routed in [dict get $totals routes] groups, of which\
    [dict get $totals bridges] join islands alone; [dict get $totals joined] landings without pins joined to the nearest pins"
}

# Nets that Metal3 cannot carry
lassign [drc_violations $out/eco_drc.rpt] violations drc_nets
set drc_nets [lsort -unique [lmap name $drc_nets {expr {[dict exists $part_names $name] ? [dict get $part_names $name] : $name}}]]
set blocked {}
set refused {}
foreach name $drc_nets {
  if {![dict exists $touched $name]} {
    continue
  }
  if {[dict exists $allowances $name]} {
    dict set blocked $name [dict get $touched $name]
  } else {
    lappend refused $name
  }
}
if {[llength $refused]} {
  error "ECO: [llength $refused] nets cannot be routed on Metal1 to [$top_layer getName] and have no allowance: [lrange $refused 0 9]"
}
if {[dict size $blocked]} {
  puts "ECO: [dict size $blocked] nets with an allowance take [$next_layer getName]: [dict keys $blocked]"
  set_routing_layers -signal $bottom_layer-[$next_layer getName] -clock $bottom_layer-[$next_layer getName]
  global_route -start_incremental
  take_apart [dict values $blocked]
  global_route -end_incremental -allow_congestion
  route_nets [dict values $blocked] $out/eco_drc_[$next_layer getName].rpt
  put_together
  lassign [drc_violations $out/eco_drc_[$next_layer getName].rpt] violations drc_nets
}
set_routing_layers -signal $::signal_layers -clock $::clock_layers

# Checks against the start
write_def $out/eco_route.def
set sections {COMPONENTS PINS SPECIALNETS NETS}
set start [def_entries $out/eco_start.def $sections]
set result [def_entries $out/eco_route.def $sections]
set faults {}

# Cells, fill included
dict for {name entry} [dict get $start COMPONENTS] {
  if {![dict exists $result COMPONENTS $name]} {
    lappend faults "cell $name removed"
  } elseif {[dict get $result COMPONENTS $name] ne $entry} {
    lappend faults "cell $name moved, turned or changed: [string trim [dict get $result COMPONENTS $name]]"
  }
}
# A cell added by the router is most likely its antenna repair's diode,
# hence the nets in the message.
dict for {name entry} [dict get $result COMPONENTS] {
  if {![dict exists $start COMPONENTS $name]} {
    set inst [$block findInst $name]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    lappend faults "cell $name ([[$inst getMaster] getName]) added, nets: [lsort -unique $nets]"
  }
}

# Pins, supplies, untouched nets and the rest of the layout
set rerouted {}
foreach {section kind} {PINS pin SPECIALNETS "supply net" NETS "untouched net"} {
  dict for {name entry} [dict get $start $section] {
    if {$section eq "NETS" && [dict exists $touched $name]} {
      continue
    }
    if {![dict exists $result $section $name] || [dict get $result $section $name] ne $entry} {
      # A net without held wire that the router moved keeps its pins and stays below Metal4
      set new_entry [expr {[dict exists $result $section $name] ? [dict get $result $section $name] : ""}]
      if {$section eq "NETS" && ![dict exists $held_nets $name] && $new_entry ne ""
          && [lindex [split $new_entry +] 0] eq [lindex [split $entry +] 0] && ![llength [held_statements $new_entry]]} {
        lappend rerouted $name
      } else {
        lappend faults "$kind $name differs from the start"
      }
    }
  }
}
foreach {section kind} {PINS pin SPECIALNETS "supply net"} {
  dict for {name entry} [dict get $result $section] {
    if {![dict exists $start $section $name]} {
      lappend faults "$kind $name added"
    }
  }
}
dict for {name entry} [dict get $result NETS] {
  if {![dict exists $start NETS $name] && ![dict exists $touched $name]} {
    lappend faults "net $name added outside the edits"
  }
}
if {[dict get $result outside] ne [dict get $start outside]} {
  lappend faults "the DEF differs from the start outside its cells, pins and nets (vias, blockages, rows or tracks)"
}

# Layers, route and drivers of the touched nets
# Above Metal3 a touched net must have exactly the statements that it had at
# the start. An allowance may add Metal4 and Via3, which are reported.
set wires {}
set held_counts {}
dict for {name net} $touched {
  lassign [net_wire [dict get $result NETS $name]] lengths vias
  dict set wires $name [list $lengths $vias]
  set before [expr {[dict exists $start NETS $name] ? [held_statements [dict get $start NETS $name]] : {}}]
  set after [held_statements [dict get $result NETS $name]]
  set balance {}
  foreach statement $before {
    dict incr balance $statement -1
  }
  foreach statement $after {
    dict incr balance $statement
  }
  set removed {}
  set added {}
  dict for {statement count} $balance {
    if {$count < 0} {
      lappend removed $statement
    } elseif {$count > 0} {
      lappend added $statement
    }
  }
  if {[llength $removed]} {
    lappend faults "net $name lost [llength $removed] of its [llength $before] wire statements above [$top_layer getName], the first: [lindex $removed 0]"
  }
  set ceiling [expr {[dict exists $allowances $name] ? $next_layer : $top_layer}]
  set beyond {}
  foreach statement $added {
    if {[lindex [net_wire "NEW $statement"] 2] > [$ceiling getRoutingLevel]} {
      lappend beyond $statement
    }
  }
  if {[llength $beyond]} {
    lappend faults "net $name has [llength $beyond] new wire statements above [$top_layer getName], the first: [lindex $beyond 0]"
  }
  dict set held_counts $name [list [llength $before] [expr {[llength $added] - [llength $beyond]}]]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    incr drivers [$iterm isOutputSignal]
    incr loads [$iterm isInputSignal]
  }
  foreach bterm [$net getBTerms] {
    incr drivers [expr {[$bterm getIoType] eq "INPUT"}]
    incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
  }
  if {$loads && $drivers != 1} {
    lappend faults "net $name has $drivers drivers for $loads loads"
  }
  if {$drivers + $loads > 1 && ![dict size $lengths]} {
    lappend faults "net $name is not routed"
  }
}
foreach name [dict keys $allowances] {
  if {![dict exists $touched $name]} {
    lappend faults "allowance for net $name, which no edit touches"
  }
}

# Routing rules
if {$violations} {
  lappend faults "$violations violations left by the detailed router"
}
set antenna_nets [check_antennas -report_file $out/eco_antenna.rpt]
if {![string is integer -strict $antenna_nets]} {
  error "ECO: check_antennas gave no count"
}
if {$antenna_nets} {
  lappend faults "$antenna_nets nets violate the antenna rules, see eco_antenna.rpt"
}

foreach fault [lrange $faults 0 29] {
  puts "ECO check: $fault"
}
if {[llength $faults]} {
  error "ECO: [llength $faults] checks failed"
}
set kept_statements 0
set kept_nets 0
dict for {name counts} $held_counts {
  lassign $counts kept added
  incr kept_statements $kept
  incr kept_nets [expr {$kept > 0}]
  if {$added} {
    puts "ECO: $name takes $added wire statements on [$next_layer getName] and Via3 by its allowance: [dict get $allowances $name]"
  }
}
if {[llength $rerouted]} {
  puts "ECO: [llength $rerouted] untouched nets without held wire rerouted by the router on Metal1 to [$top_layer getName]: $rerouted"
}
puts "ECO check: cells, pins, supplies and [expr {[dict size [dict get $start NETS]] - [dict size $touched] - [llength $rerouted]}] untouched nets as at the start,\
  [dict size $touched] touched nets within their layers, $kept_nets of them with their $kept_statements wire statements above\
  [$top_layer getName] as at the start, no router or antenna violation"

# Layout before extraction, as in the final stage
file rename $out/eco_route.def $out/final.def
file delete $out/eco_start.def
write_db $out/final.odb
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_supplies.v

extract_parasitics -ext_model_file $::kit_flow/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef

report_stage final
foreach corner $::timing_corners {
  set report [open $out/final.rpt a]
  puts $report "\nCorner $corner"
  close $report
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format end >> $out/final.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end >> $out/final.rpt
}
report_clock_skew >> $out/final.rpt

# Touched nets
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= [$next_layer getRoutingLevel]} {
    lappend layers [$layer getName]
  }
}
set report [open $out/eco_nets.rpt w]
puts $report "Spares used ([llength $used_spares]): [lsort $used_spares]"
puts $report "Nets routed again: [dict size $touched]\n"
puts $report [join [list net {*}[lmap layer $layers {string cat $layer " um"}] vias "kept above [$top_layer getName]" allowance pins] \t]
foreach name [lsort [dict keys $touched]] {
  lassign [dict get $wires $name] lengths vias
  set net [dict get $touched $name]
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  set row [list $name]
  foreach layer $layers {
    lappend row [format %.2f [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]]
  }
  lappend row [join [lmap {cut count} $vias {string cat $cut : $count}] " "]
  lassign [dict get $held_counts $name] kept added
  if {[dict exists $kept_parts $name]} {
    lassign [dict values [dict get $kept_parts $name]] islands landings
    lappend row "$kept statements, $islands islands, $landings landings"
  } else {
    lappend row -
  }
  lappend row [expr {[dict exists $allowances $name] ? "[dict get $allowances $name] (+$added above [$top_layer getName])" : "-"}]
  lappend row [join $pins " "]
  puts $report [join $row \t]
}
close $report
