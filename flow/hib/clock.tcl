# Top clock tree

source flow/hib/setup.tcl
load_stage 5_place
set_routing_layers -signal $::signal_layers -clock $::clock_layers

set block [ord::get_db_block]
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Leaf buffers of the banks
# The four clock pins of a bank lie within 30 um in the middle of its
# inner edge, so the eight of a pair meet at one spot of the pair band,
# the densest corner of the die. Each pin gets a buffer of its own, and
# the buffers of a pair stand in two rows of four spread along the band,
# to keep their current apart. The tree then takes each buffer as a sink.
# LEAF_BUFFERS=tree leaves them to the tree builder, for the comparison of
# supply hot spots.
set spread [expr {![info exists ::env(LEAF_BUFFERS)] || $::env(LEAF_BUFFERS) ne "tree"}]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::sram && [regexp {gen_bank\\?\[(\d+)} [$inst getName] -> bank]} {
    dict set banks $bank $inst
  }
}
set clock_pins {A_CLK A_BIST_CLK B_CLK B_BIST_CLK}
for {set pair 0} {$spread && $pair < 4} {incr pair} {
  set upper [dict get $banks [expr {2 * $pair}]]
  set lower [dict get $banks [expr {2 * $pair + 1}]]
  set band_bottom [microns [[$lower getBBox] yMax]]
  set band_top [microns [[$upper getBBox] yMin]]
  set band_middle [expr {($band_bottom + $band_top) / 2.0}]
  set band_x0 [microns [[$upper getBBox] xMin]]
  set band_width [microns [[$upper getBBox] getDX]]
  foreach inst [list $upper $lower] y [list [expr {$band_middle + 12.0}] [expr {$band_middle - 12.0}]] {
    set cell [get_cells [$inst getName]]
    foreach pin_name $clock_pins slot {0 1 2 3} {
      set x [expr {$band_x0 + ($slot + 0.5) * $band_width / 4.0}]
      set pin [get_pins -of_objects $cell -filter "lib_pin_name == $pin_name"]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [list $x $y] \
        -buffer_name bank[expr {2 * $pair + ($inst eq $lower)}]_[string tolower $pin_name] \
        -net_name bank[expr {2 * $pair + ($inst eq $lower)}]_[string tolower $pin_name]
    }
  }
}
detailed_placement

# Clock tree
# As in the lanes, no cluster takes more than 8 sinks. The builder counts
# the lanes' own insertion delay from their timing views, so the top's
# registers are clocked with the lanes' inner registers.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 {*}$::clock_tree_options \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Read registers of the banks
# A bank's read path is its SRAM's clock-to-DOUT of up to 7.03 ns with the
# late derate, and at 7.692 ns that leaves about 0.13 ns for wire and skew.
# The tree clocks a bank's SRAM and its read registers within a few ps of
# each other, either way round. So at the 130 MHz grade each leaf net's
# read registers get a buffer of their own, which clocks them at least
# 0.18 ns after their SRAM at the slow corner (make sram-clocks). The read-modify-write paths that they launch had about
# 1 ns in hand, and hold only gains.
if {$::delay_read_registers} {
  estimate_parasitics -placement
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach bank [lsort -integer [dict keys $banks]] {
    set outputs [get_pins -of_objects [get_cells [[dict get $banks $bank] getName]] -filter "lib_pin_name =~ A_DOUT*"]
    set leaves {}
    foreach register [get_fanout -from $outputs -endpoints_only -only_cells] {
      set clock [get_pins -of_objects $register -filter "lib_pin_name == CLK"]
      dict lappend leaves [get_full_name [get_nets -of_objects $clock]] $clock
    }
    foreach leaf [lsort [dict keys $leaves]] {
      set pins [dict get $leaves $leaf]
      set x 0.0
      set y 0.0
      foreach pin $pins {
        lassign [[[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm CLK] getAvgXY] found pin_x pin_y
        set x [expr {$x + double($pin_x) / $dbu / [llength $pins]}]
        set y [expr {$y + double($pin_y) / $dbu / [llength $pins]}]
      }
      set name bank${bank}_read_clock_[incr count]
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -location [list $x $y] -buffer_name $name -net_name $name
    }
  }
  puts "clock: $count read-register buffers"
  detailed_placement
}

estimate_parasitics -placement
report_clock_skew > $::build/6_clock_skew.rpt
save_stage 6_clock
