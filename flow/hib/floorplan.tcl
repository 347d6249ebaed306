# Top floorplan: outline, lanes, banks, pins, tracks and scan flops

source flow/hib/setup.tcl

read_verilog $::build/synth.v
link_design hib
read_constraints constraints/[graded hib].func.sdc
check_constraints $::asynchronous_inputs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set row_height [microns [$site getHeight]]

# Macros by query
set lanes {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "hib_lane"} {
    dict set lanes [$inst getName] $inst
  } elseif {$master eq $::sram && [regexp {gen_bank\\?\[(\d+)} [$inst getName] -> bank]} {
    dict set banks $bank $inst
  }
}
if {[dict size $lanes] != 4 || [dict size $banks] != 8} {
  error "found [dict size $lanes] lanes and [dict size $banks] banks"
}
set lane_master [[dict get $lanes u_lane0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set bank_master [[dict get $banks 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]

# Outline
# The first synthesis gave 1,377,408 um2 of the top's own cells and banks
# at the floorplan, and the lanes' footprints are 3,308,306 um2. The die
# is 1.2:1 and its margins hold the tap rails, 56.7 um north and south and
# 9.6 um east and west. The core is 2,743.20 x 2,188.62 um (5,715 sites,
# 579 rows), which gives a die of 2,762.40 x 2,302.02 um and 51.1% of the
# core less the lanes. A die at 52% would be too short for the lanes.
#
# The columns of lanes and banks must fit the core's height: the lanes
# with 10 um at each end and three equal channels, the banks as four
# facing pairs with the readout between the middle two. The readout takes
# about 30,000 um2 with its multiplexers and the ro_* port buffers. At the
# placement's density of 0.65 that is 67 um of rows across the 687 um of
# the bank column, and the banks' halos add 20 um, so the gap between the
# middle pairs must be at least 90 um. The outer pair bands give up the
# rest, since at 90 um they were less than a third full, while the inner
# two carry the read data of the far pairs past them. Each band snaps to
# the router's cells, so 64 and 88 um become 68.8 and 90.4 um.
set channel_least 8.0
set lane_end 10.0
set west_room 20.0
set pair_band [dict create 0 64.0 1 88.0 2 88.0 3 64.0]
set back_to_back 2.0
set readout_least 90.0
set core_width 2743.20
set core_height 2188.62
set channel [expr {($core_height - 4 * $lane_height - 2 * $lane_end) / 3.0}]
if {8 * $bank_height + [tcl::mathop::+ {*}[dict values $pair_band]] + 2 * $back_to_back + $readout_least > $core_height
    || $channel < $channel_least} {
  error "the columns of lanes or banks do not fit a core $core_height um high"
}
if {$west_room + $lane_width + $channel + 400.0 + $bank_width > $core_width} {
  error "the crossbar band does not fit a core $core_width um wide"
}

# The supply rails on TopMetal2 run in the margins north and south of the
# core, so the die is 56 um taller there
set margin_x 9.60
set margin_y 56.70
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Lanes
# Stacked against the west edge, u_lane0 at the north, all in R0, with
# room at the west for the event ports' buffers. Their corners sit on the
# rows and on the tracks of the lanes' pins.
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
set lane_x [expr {ceil(($core_x0 + $west_room) / 0.48) * 0.48}]
for {set lane 0} {$lane < 4} {incr lane} {
  set top [expr {$core_y1 - $lane_end - $lane * ($lane_height + $channel)}]
  set y [expr {round(($top - $lane_height) / $row_height) * $row_height}]
  place_macro -macro_name u_lane$lane -orientation R0 -location [list $lane_x $y] -exact
}

# Banks
# One column against the east edge in four facing pairs: bank 2p in R0
# above, bank 2p+1 mirrored below, both with their pins on the band
# between them. Pairs 0 and 1 stack down from the north edge and pairs 3
# and 2 up from the south edge, which leaves the readout the gap between
# the middle pairs. Banks back to back keep 2 um apart, since both draw
# Metal2 up to that edge.
#
# Each bank's row of pins lies 1.6 um inside a 7.2 um gcell of the global
# router, which the bank otherwise leaves free. With the pins in a gcell
# that the bank covered, the wires of its nine control pins within 7 um
# overflowed.
set gcell 7.2
set pin_inset 1.6
set bank_x [expr {$core_x1 - $bank_width - 2.0}]
set top $core_y1
foreach pair {0 1} {
  set upper [expr {floor(($top - $bank_height + $pin_inset) / $gcell) * $gcell - $pin_inset}]
  set lower [expr {floor(($upper - [dict get $pair_band $pair] - $pin_inset) / $gcell) * $gcell + $pin_inset - $bank_height}]
  place_macro -macro_name [[dict get $banks [expr {2 * $pair}]] getName] -orientation R0 -location [list $bank_x $upper]
  place_macro -macro_name [[dict get $banks [expr {2 * $pair + 1}]] getName] -orientation MX -location [list $bank_x $lower]
  set top [expr {$lower - $back_to_back}]
}
set bottom $core_y0
foreach pair {3 2} {
  set lower [expr {ceil(($bottom + $bank_height - $pin_inset) / $gcell) * $gcell + $pin_inset - $bank_height}]
  set upper [expr {ceil(($lower + $bank_height + [dict get $pair_band $pair] + $pin_inset) / $gcell) * $gcell - $pin_inset}]
  place_macro -macro_name [[dict get $banks [expr {2 * $pair}]] getName] -orientation R0 -location [list $bank_x $upper]
  place_macro -macro_name [[dict get $banks [expr {2 * $pair + 1}]] getName] -orientation MX -location [list $bank_x $lower]
  set bottom [expr {$upper + $bank_height + $back_to_back}]
}
set readout_y0 [microns [[[dict get $banks 4] getBBox] yMax]]
set readout_y1 [microns [[[dict get $banks 3] getBBox] yMin]]
if {$readout_y1 - $readout_y0 < $readout_least} {
  error "the readout's gap is [format %.1f [expr {$readout_y1 - $readout_y0}]] um"
}
puts "banks: readout gap [format %.2f [expr {$readout_y1 - $readout_y0}]] um"

# Keep-outs
# Banks keep 10 um clear on every side. Lanes keep 4 um at their west and
# east edges, where their pins need rows for buffers, and the channels
# between them carry wires only.
foreach {name halo} [list lane 4.0 bank 10.0] {
  foreach inst [dict values [expr {$name eq "lane" ? $lanes : $banks}]] {
    set margin [expr {round($halo * $dbu)}]
    odb::dbBox_create $inst $margin $margin $margin $margin
  }
}
cut_rows -halo_width_x 4.0 -halo_width_y 10.0

# Pins
# Event links at the west edge beside their lanes, readout at the east
# edge between the middle bank pairs, and the rest at the north edge
# within 500 um of clk, over the APB slave, TAP and registers. clk enters
# where the lane column meets the crossbar band.
# A speed grade takes the 115 MHz top's pins as they are, so that the
# chip's floorplan takes either grade.
set lane_east [expr {$lane_x + $lane_width}]
if {$::grade eq ""} {
  foreach lane {0 1 2 3} {
    set inst [dict get $lanes u_lane$lane]
    set box [$inst getBBox]
    set names [lmap port [get_ports evt${lane}_*] {get_full_name $port}]
    set_io_pin_constraint -pin_names $names -region left:[microns [$box yMin]]-[microns [$box yMax]]
  }
  set_io_pin_constraint -pin_names [lmap port [get_ports ro_*] {get_full_name $port}] \
    -region right:[expr {$readout_y0 + 10.0}]-[expr {$readout_y1 - 10.0}]
  # The location is the pin's centre, so clk stands half its length inside
  # the die's edge
  place_pin -pin_name clk -layer Metal2 -location [list $lane_east [expr {$core_y1 + $margin_y - 0.3}]] -pin_size {0.3 0.6}
  set north {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![string match evt* $name] && ![string match ro_* $name] && $name ne "clk"} {
      lappend north $name
    }
  }
  set_io_pin_constraint -pin_names $north -region top:[expr {$lane_east - 500.0}]-[expr {$lane_east + 500.0}]
  place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks
} else {
  place_pins_from $::env(BUILD)/hib/2_outline.def
}
check_macros
write_def $::build/2_outline.def

# Scan flops
# Those of clk and apb_pclk only: the TAP stays out of the chains.
swap_scan_flops scan_en {clk apb_pclk}

save_stage 2_floorplan
