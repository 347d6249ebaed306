# ECO 1, saturation status, on release 1.0's routed top
#
# The new logic is the patched RTL's change, cut at nets that release 1.0
# already has: each view's carry out of a bank's add stage, the last-beat
# term and the register block's accept term (found and proved by
# scripts/eco_saturation_nets.py). Nothing of release 1.0 is copied. The
# new cells take free sites once the fill is removed, and every standing
# cell is locked while they are legalized.

set ::timing_corners {slow fast}
set ::clock_tree_built 1
source flow/hib/setup.tcl
set release $::build
set ::build $::env(BUILD)/hib_saturation
file mkdir $::build

read_db $release/final.odb
set_wire_values
read_spef $release/final.spef
read_constraints constraints/hib.func.sdc
set_propagated_clock [all_clocks]
source $::build/cut_nets.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc register {name} {
  set matches {}
  foreach suffix {$_DFF_PN0_ $_DFFE_PN0P_ $_DFF_P_ $_DFFE_PP_ $_DFFE_PN0N_} {
    set inst [[ord::get_db_block] findInst $name$suffix]
    if {$inst ne "NULL"} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "register $name: [llength $matches] instances"
  }
  return [lindex $matches 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc cut_net {key} {
  lassign [dict get $::cut_nets $key] name polarity
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "cut net $name of $key is not in the database"
  }
  return [list $net $polarity]
}

# New cells and nets
# Each new cell starts on a standing cell that it serves, and the
# legalizer then takes the nearest free sites.
set ::new_cells {}
proc new_cell {master name connections anchor} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  dict for {pin net} $connections {
    [$cell findITerm $pin] connect $net
  }
  $cell setLocation {*}[$anchor getLocation]
  $cell setPlacementStatus PLACED
  lappend ::new_cells $cell
  return $cell
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driving cell"
}

set ::net_count 0
proc new_net {{name ""}} {
  if {$name eq ""} {
    set name saturation_net[incr ::net_count]
  }
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Fill gives way, and every standing cell stays where it is
remove_fillers
set standing {}
foreach inst [$block getInsts] {
  set is_standing([$inst getName]) 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend standing $inst
  }
}
global_route -start_incremental

# Saturation flags, beside each bank's add stage
# A flag is set by a clipped increment (valid, not a sweep's zero write,
# carry out) and cleared at the last beat.
# The last beat reaches all sixteen flags and SATURATED through a buffer
# of its own, so that its standing loads keep their timing.
lassign [cut_net last_beat] last_beat_term polarity
if {$polarity ne "true"} {
  error "the last-beat term must be found in its true polarity"
}
set last_beat [new_net]
new_cell sg13g2_buf_4 u_bin.u_readout.last_beat_buffer [dict create A $last_beat_term X $last_beat] [driver_of $last_beat_term]
set flags {}
for {set bank 0} {$bank < 8} {incr bank} {
  set prefix "u_bin.gen_bank\\\[$bank\\\].u_bank"
  set valid [pin_net [register $prefix.adding_valid] Q]
  set zero [pin_net [register $prefix.adding_zero] Q]
  for {set view 0} {$view < 2} {incr view} {
    lassign [cut_net carry,$bank,$view] carry polarity
    set adder [driver_of $carry]
    set flag [new_net "$prefix.clip_flags\\\[$view\\\]"]
    set clipped [new_net]
    set held [new_net]
    set next [new_net]
    if {$polarity eq "true"} {
      new_cell sg13g2_nor2b_1 $prefix.clipped_$view [dict create A $zero B_N $carry Y $clipped] $adder
    } else {
      new_cell sg13g2_nor2_1 $prefix.clipped_$view [dict create A $zero B $carry Y $clipped] $adder
    }
    new_cell sg13g2_a21oi_1 $prefix.clip_held_$view [dict create A1 $clipped A2 $valid B1 $flag Y $held] $adder
    new_cell sg13g2_nor2_1 $prefix.clip_next_$view [dict create A $held B $last_beat Y $next] $adder
    set flop [new_cell sg13g2_sdfrbpq_1 "$prefix.clip_flags\\\[$view\\\]\$_DFF_PN0_" [dict create D $next Q $flag] $adder]
    dict set flags [expr {8 * $view + $bank}] [list $flop $flag [register $prefix.adding_valid]]
  }
}

# SATURATED, in the register block
# The flags are taken at the last beat. The read multiplexer's output for
# word 7 was 0, so the new value joins it by an OR.
set frames_reference [register "u_regs.frames\\\[0\\\]"]
set status {}
for {set bit 0} {$bit < 16} {incr bit} {
  set anchor [register "u_regs.response_rdata\\\[$bit\\\]"]
  set saturated [new_net "u_regs.saturated\\\[$bit\\\]"]
  set next [new_net]
  new_cell sg13g2_mux2_1 u_regs.saturated_hold_$bit [dict create A0 $saturated A1 [lindex [dict get $flags $bit] 1] S $last_beat X $next] $anchor
  set flop [new_cell sg13g2_sdfrbpq_1 "u_regs.saturated\\\[$bit\\\]\$_DFFE_PN0P_" [dict create D $next Q $saturated] $anchor]
  lappend status [list $flop $saturated $frames_reference]
}

# Read select: accept of word 7
lassign [cut_net accept] accept polarity
if {$polarity ne "true"} {
  error "the accept term must be found in its true polarity"
}
for {set bit 0} {$bit < 10} {incr bit} {
  set address($bit) [pin_net [register "u_apb_slave.request_address\\\[$bit\\\]"] Q]
}
set write [pin_net [register u_apb_slave.request_write] Q]
set upper_zero [new_net]
set word_seven [new_net]
set select [new_net]
set error_flop [register u_regs.response_error]
new_cell sg13g2_nor3_1 u_regs.saturated_upper [dict create A $address(3) B $address(4) C $address(5) Y $upper_zero] $error_flop
new_cell sg13g2_and4_1 u_regs.saturated_word [dict create A $address(0) B $address(1) C $address(2) D $upper_zero X $word_seven] $error_flop
new_cell sg13g2_and2_1 u_regs.saturated_select [dict create A $accept B $word_seven X $select] $error_flop

# Read data: bits 15:0 the flags taken, 31:16 the frame counter's low half
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [register "u_regs.response_rdata\\\[$bit\\\]"]
  set old [pin_net $flop D]
  [$flop findITerm D] disconnect
  set next [new_net]
  if {$bit < 16} {
    set value [lindex [lindex $status $bit] 1]
  } else {
    set value [pin_net [register "u_regs.frames\\\[[expr {$bit - 16}]\\\]"] Q]
  }
  new_cell sg13g2_a21o_1 u_regs.saturated_read_$bit [dict create A1 $select A2 $value B1 $old X $next] $flop
  [$flop findITerm D] connect $next
}

# Error: a read of word 7 in the top's own space is no longer an error
set local_space [new_net]
set read_hit_n [new_net]
set error_next [new_net]
set error_old [pin_net $error_flop D]
[$error_flop findITerm D] disconnect
new_cell sg13g2_nor4_1 u_regs.saturated_local [dict create A $address(6) B $address(7) C $address(8) D $address(9) Y $local_space] $error_flop
new_cell sg13g2_nand3b_1 u_regs.saturated_read_hit [dict create A_N $write B $select C $local_space Y $read_hit_n] $error_flop
new_cell sg13g2_and2_1 u_regs.saturated_error [dict create A $error_old B $read_hit_n X $error_next] $error_flop
[$error_flop findITerm D] connect $error_next

# Reset and scan enable from a standing register of the same reset
foreach entry [concat [dict values $flags] $status] {
  lassign $entry flop net reference
  [$flop findITerm RESET_B] connect [pin_net $reference RESET_B]
  [$flop findITerm SCE] connect [pin_net $reference SCE]
}

# Clock leaves
# A new flop is clocked from the nearest leaf of clk that passes no clock
# gate and drives flops alone, and so no SRAM clock pin. A leaf holds 8
# sinks at most, the fanout limit. Where the nearest leaf is full, a new
# leaf buffer of the same cell joins its parent, so that the new flops
# are clocked at the depth of their neighbours.
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set flops_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
      set flops_only 0
    }
  }
  if {$driver ne "" && $flops_only && [clock_source $net] eq "clk"} {
    dict set leaves [$net getName] [list $net $driver]
  }
}
puts "eco: [dict size $leaves] leaves of clk with no gate above and flops alone below"

set leaf_count 0
foreach entry [concat [dict values $flags] $status] {
  set flop [lindex $entry 0]
  lassign [$flop getLocation] x y
  set ranked {}
  dict for {name leaf} $leaves {
    lassign [[lindex $leaf 1] getLocation] leaf_x leaf_y
    lappend ranked [list $name [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]]
  }
  set chosen ""
  foreach candidate [lsort -integer -index 1 $ranked] {
    lassign $candidate name distance
    lassign [dict get $leaves $name] net driver
    if {[load_count $net] < 8} {
      set chosen $net
      break
    }
    set parent [[$driver findITerm A] getNet]
    if {[load_count $parent] < 8} {
      set chosen [new_net "clknet_saturation_[incr leaf_count]"]
      $chosen setSigType CLOCK
      set buffer [new_cell [[$driver getMaster] getName] clkbuf_saturation_$leaf_count [dict create A $parent X $chosen] $flop]
      dict set leaves [$chosen getName] [list $chosen $buffer]
      puts "eco: new leaf [$chosen getName] on [$parent getName], beside [$driver getName]"
      set distance 0
      break
    }
  }
  if {$chosen eq ""} {
    error "no leaf of clk can take [$flop getName]"
  }
  [$flop findITerm CLK] connect $chosen
  puts [format "eco: %s on leaf %s, %.0f um away, now %d sinks" [$flop getName] [$chosen getName] \
    [expr {double($distance) / $dbu}] [load_count $chosen]]
}

# Scan
# The new flops are appended to the shortest chain of clk, found by
# tracing each chain back from its scan output.
proc chain_length {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set flops 0
  set last ""
  for {set step 0} {$step < 5000} {incr step} {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
      return [list $flops $last [[lindex [$net getBTerms] 0] getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "scan chain of $port ends at net [$net getName] with no driver"
    }
    if {[string match sg13g2_sdf* [[$driver getMaster] getName]]} {
      if {$last eq ""} {
        set last $driver
      }
      incr flops
      set net [[$driver findITerm SCD] getNet]
    } elseif {[$driver findITerm A] ne "NULL"} {
      set net [[$driver findITerm A] getNet]
    } else {
      # a lane's chain
      return [list -1 "" ""]
    }
  }
  error "scan chain of $port does not end"
}

set shortest ""
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  lassign [chain_length [$bterm getName]] flops last input
  if {$flops < 0 || [clock_root [$last findITerm CLK]] ne "clk"} {
    continue
  }
  if {$shortest eq "" || $flops < [lindex $shortest 1]} {
    set shortest [list [$bterm getName] $flops $last]
  }
}
lassign $shortest port flops last
puts "eco: shortest chain of clk ends at $port with $flops flops"

# The chain's output buffer takes the last new flop instead of the old
# last flop, and the new flops follow each other from the nearest on
set output_buffer ""
foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set output_buffer [$iterm getInst]
  }
}
set previous [pin_net $last Q]
set remaining [lmap entry [concat [dict values $flags] $status] {lindex $entry 0}]
set here [$last getLocation]
while {[llength $remaining]} {
  set best 0
  set best_distance -1
  for {set index 0} {$index < [llength $remaining]} {incr index} {
    lassign [[lindex $remaining $index] getLocation] x y
    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  set flop [lindex $remaining $best]
  set remaining [lreplace $remaining $best $best]
  [$flop findITerm SCD] connect $previous
  set previous [pin_net $flop Q]
  set here [$flop getLocation]
}
set chain_net [[$output_buffer findITerm A] getNet]
[$output_buffer findITerm A] disconnect
[$output_buffer findITerm A] connect $previous

# The top's chains as now stitched, in the stitching stage's words
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName]]} {
    continue
  }
  lassign [chain_length [$bterm getName]] length tail input
  if {$length < 0} {
    continue
  }
  if {[$bterm getName] eq $port && $length != $flops + 32} {
    error "the chain to $port holds $length flops, not [expr {$flops + 32}]"
  }
  puts "scan: chain $input to [$bterm getName], $length flops of [clock_root [$tail findITerm CLK]]"
}

# Legalize the new cells alone
foreach inst $standing {
  $inst setPlacementStatus LOCKED
}
global_connect
detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}
check_placement

# Repair: buffers for the long flag nets and the fanout of the new loads,
# then setup and hold. Standing cells are kept as they are.
set_dont_touch [lmap inst $standing {get_cells [$inst getName]}]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup
repair_timing -hold -hold_margin 0.05
foreach inst $standing {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}
check_placement

unset_dont_touch [lmap inst $standing {get_cells [$inst getName]}]

# Routing: every net whose pins changed loses its old wires
set rerouted 0
foreach net [$block getNets] {
  set touched 0
  foreach iterm [$net getITerms] {
    if {![info exists is_standing([[$iterm getInst] getName])]} {
      set touched 1
      break
    }
  }
  if {$touched || $net eq $chain_net} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "eco: $rerouted nets to route"
global_route -end_incremental
detailed_route -output_drc $::build/eco_drc.rpt -droute_end_iter 64 -or_seed 0 -verbose 1
check_antennas -report_file $::build/eco_antenna.rpt

# Fill and results
filler_placement $::fill_cells
global_connect
check_placement

write_db $::build/final.odb
write_def $::build/final.def
write_verilog $::build/final.v
write_verilog -include_pwr_gnd $::build/final_supplies.v
extract_parasitics -ext_model_file $::kit_flow/rcx_patterns.rules
write_spef $::build/final.spef
read_spef $::build/final.spef
report_stage final
