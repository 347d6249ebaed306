# Top floorplan: outline, lanes, banks, pins, tracks and scan flops

source flow/hib/setup.tcl

read_verilog $::build/synth.v
link_design hib
read_constraints constraints/hib.func.sdc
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
# The first synthesis gave 1,422,837 um2 of the top's own cells and banks
# and 3,305,256 um2 of lanes. At 52% of the core less the lanes' footprints
# and 1.2:1 the core is 2,694.72 x 2,245.32 um, in 5,614 sites and 594
# rows. The columns of lanes and banks must fit it: the lanes with their
# channels and the room for the west port buffers, the banks as four
# facing pairs.
set channel 20.0
set west_room 20.0
set pair_band 100.0
set core_width 2694.72
set core_height 2245.32
set pair_height [expr {2 * $bank_height + $pair_band}]
if {4 * $pair_height + 40.0 > $core_height || 4 * $lane_height + 3 * $channel > $core_height} {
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
  set top [expr {$core_y1 - 10.0 - $lane * ($lane_height + $channel)}]
  set y [expr {floor(($top - $lane_height) / $row_height) * $row_height}]
  place_macro -macro_name u_lane$lane -orientation R0 -location [list $lane_x $y] -exact
}

# Banks
# One column against the east edge in four facing pairs: bank 2p in R0
# above, bank 2p+1 mirrored below, both with their pins on the band
# between them. The readout sits in the wider gap between the middle
# pairs.
set spare [expr {$core_height - 4 * $pair_height}]
set gap [expr {$spare / 5.0}]
set bank_x [expr {$core_x1 - $bank_width - 2.0}]
set y [expr {$core_y1 - $gap / 2.0}]
for {set pair 0} {$pair < 4} {incr pair} {
  set upper [expr {$y - $bank_height}]
  set lower [expr {$upper - $pair_band - $bank_height}]
  place_macro -macro_name [[dict get $banks [expr {2 * $pair}]] getName] -orientation R0 -location [list $bank_x $upper]
  place_macro -macro_name [[dict get $banks [expr {2 * $pair + 1}]] getName] -orientation MX -location [list $bank_x $lower]
  set y [expr {$lower - ($pair == 1 ? 2.0 * $gap : $gap)}]
}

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
set lane_east [expr {$lane_x + $lane_width}]
foreach lane {0 1 2 3} {
  set inst [dict get $lanes u_lane$lane]
  set box [$inst getBBox]
  set names [lmap port [get_ports evt${lane}_*] {get_full_name $port}]
  set_io_pin_constraint -pin_names $names -region left:[microns [$box yMin]]-[microns [$box yMax]]
}
set middle [expr {($core_y0 + $core_y1) / 2.0}]
set_io_pin_constraint -pin_names [lmap port [get_ports ro_*] {get_full_name $port}] \
  -region right:[expr {$middle - 150.0}]-[expr {$middle + 150.0}]
place_pin -pin_name clk -layer Metal2 -location [list $lane_east [expr {$core_y1 + $margin_y}]] -pin_size {0.3 0.6}
set north {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![string match evt* $name] && ![string match ro_* $name] && $name ne "clk"} {
    lappend north $name
  }
}
set_io_pin_constraint -pin_names $north -region top:[expr {$lane_east - 500.0}]-[expr {$lane_east + 500.0}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks
check_macros
write_def $::build/2_outline.def

# Scan flops
# Those of clk and apb_pclk only: the TAP stays out of the chains.
swap_scan_flops scan_en {clk apb_pclk}

save_stage 2_floorplan
