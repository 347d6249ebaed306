# Scan insertion by odb: swap the flops, then stitch chains by location

set ::scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Replaces every plain flop of the given clocks by its scan twin under the
# same name, with the scan enable on the given port and the scan input
# open until stitching. The masters differ in their pins, so each flop is
# made anew. Flops of other clocks, such as the TAP's, stay as they are.
proc swap_scan_flops {enable_port clocks} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master] || [clock_root [$inst findITerm CLK]] ni $clocks} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $::scan_twins $master]] $name]
    dict for {pin net} $nets {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped"
}

# The clock port that reaches a pin through clock gates and buffers, or ""
# where an inverter lies on the way (a falling-edge flop).
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [[$driver getInst] getMaster]
    set name [$cell getName]
    if {[string match *gcp* $name]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf* $name]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Removes a net that no longer reaches a port or a load, with the tie cell
# or buffer that drives it, and so on back to the tie. Synthesis may drive
# a tied output through a buffer, and a buffer left behind would keep the
# port's old net, whose name then clashes with the port's.
proc remove_tie_net {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf* $master]} {
      return
    }
    set input ""
    if {[string match sg13g2_buf* $master]} {
      set input [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    if {$input ne "NULL" && $input ne ""} {
      remove_tie_net $input
    }
  }
  odb::dbNet_destroy $net
}

# Stitches the scan flops of one clock into chains between the given ports,
# whose pins lie on the given side (east, west or north). The flops are cut
# into bands of equal count across that side. Each chain runs away from the
# pins along one half of its band and back along the other, so that both
# of its ends lie near the pins. A synchronizer's first stage never ends a
# chain, nor does a spare flop, whose reset is tied off.
proc stitch_scan_chains {clock inputs outputs side} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact [dict values $::scan_twins] [[$inst getMaster] getName]] < 0} {
      continue
    }
    if {[clock_root [$inst findITerm CLK]] ne $clock} {
      continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set count [llength $inputs]
  if {$count != [llength $outputs] || ![llength $flops]} {
    error "scan: $clock has [llength $flops] flops for $count chains"
  }

  # Across the side: index 2 (y) for east and west, 1 (x) for north
  set across [expr {$side eq "north" ? 1 : 2}]
  set along [expr {$side eq "north" ? 2 : 1}]
  set away [expr {$side eq "west" ? "-increasing" : "-decreasing"}]
  set back [expr {$side eq "west" ? "-decreasing" : "-increasing"}]
  set flops [lsort -integer -index $across -decreasing $flops]
  set per_chain [expr {int(ceil(double([llength $flops]) / $count))}]
  set longest 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set half [expr {[llength $band] / 2}]
    set out [lsort -integer -index $along $away [lrange $band 0 [expr {$half - 1}]]]
    set home [lsort -integer -index $along $back [lrange $band $half end]]
    set order [lmap flop [concat $out $home] {lindex $flop 0}]
    for {set turn 0} {$turn < [llength $order]} {incr turn} {
      set last [lindex $order end]
      if {![string match *first_stage* [$last getName]] && ![string match spare_* [$last getName]]} {
        break
      }
      set order [linsert [lreplace $order end end] 0 $last]
    }

    set previous [[$block findBTerm [lindex $inputs $chain]] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [lindex $inputs $chain]]
      [$block findBTerm [lindex $inputs $chain]] connect $previous
    }
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm Q] connect $previous
      }
    }

    # The RTL ties each scan output low; the last flop takes it over
    set port [$block findBTerm [lindex $outputs $chain]]
    set old [$port getNet]
    if {$old ne "NULL"} {
      $port disconnect
      remove_tie_net $old
    }
    $port connect $previous
    set longest [expr {max($longest, [llength $order])}]
    puts "scan: chain [lindex $inputs $chain] to [lindex $outputs $chain], [llength $order] flops of $clock"
  }
  return $longest
}
