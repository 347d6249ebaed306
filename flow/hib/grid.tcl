# Top power grid

source flow/hib/setup.tcl
read_db $::build/2_floorplan.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die xMax]]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS
set vdd [$block findNet VDD]
set vss [$block findNet VSS]

# Strap places
# The lanes' TopMetal1 straps fix the places of all straps: VDD at the
# lanes' VDD straps and every pitch from there, VSS half a pitch east.
set lane [$block findInst u_lane0]
set lane_x [microns [lindex [$lane getOrigin] 0]]
set first ""
foreach mpin [[[$lane getMaster] findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] eq "TopMetal1"} {
      set center [expr {$lane_x + ([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
      if {$first eq "" || $center < $first} {
        set first $center
        set lane_strap_width [expr {[microns [$box xMax]] - [microns [$box xMin]]}]
      }
    }
  }
}
if {$first eq ""} {
  error "the lanes have no VDD straps on TopMetal1"
}
set vdd_phase [expr {fmod($first - $core_x0, $::strap_pitch)}]
set vdd_straps {}
for {set x [expr {$core_x0 + $vdd_phase}]} {$x < $core_x1 - $::strap_width} {set x [expr {$x + $::strap_pitch}]} {
  lappend vdd_straps $x
}
set vss_straps [lmap x $vdd_straps {expr {$x + $::strap_pitch / 2.0}}]
if {[lindex $vss_straps end] > $core_x1 - $::strap_width} {
  set vss_straps [lrange $vss_straps 0 end-1]
}

# West strip
# The rows west of the lanes lie under the first VDD strap, and the first
# VSS strap is over u_lane0. A narrower VSS strap beside that VDD strap
# feeds their VSS rails, which the grid would otherwise drop.
set west_width 6.0
set west_vss [expr {[lindex $vdd_straps 0] + $::strap_width / 2.0 + 2.0 + $west_width / 2.0}]
if {[lindex $vdd_straps 0] > $lane_x || $west_vss + $west_width / 2.0 > $lane_x} {
  error "the first VDD strap at [lindex $vdd_straps 0] um does not leave the west strip a VSS strap"
}
set strap_widths [dict create]
foreach x $vdd_straps {
  dict set strap_widths VDD $x $::strap_width
}
dict set strap_widths VSS $west_vss $west_width
foreach x $vss_straps {
  dict set strap_widths VSS $x $::strap_width
}

# Tap rails
# TopMetal2 rails in the margins north and south of the core, VSS inside
# and VDD outside, tie every strap to the taps. The straps reach 6.5 um
# past the core's edges, and the VSS rails keep 6 um from their ends.
set jog_gap 2.5
set reach [expr {$jog_gap + 4.0}]
set rail_width 18.0
set rail_gap 4.0
set inner_gap [expr {$reach + 6.0}]
set rails [dict create \
  VSS_north [list [expr {$core_y1 + $inner_gap}] [expr {$core_y1 + $inner_gap + $rail_width}]] \
  VDD_north [list [expr {$core_y1 + $inner_gap + $rail_width + $rail_gap}] [expr {$core_y1 + $inner_gap + 2 * $rail_width + $rail_gap}]] \
  VSS_south [list [expr {$core_y0 - $inner_gap - $rail_width}] [expr {$core_y0 - $inner_gap}]] \
  VDD_south [list [expr {$core_y0 - $inner_gap - 2 * $rail_width - $rail_gap}] [expr {$core_y0 - $inner_gap - $rail_width - $rail_gap}]]]

set top2 [$tech findLayer TopMetal2]
set top1 [$tech findLayer TopMetal1]
set wires [dict create VDD [odb::dbSWire_create $vdd ROUTED] VSS [odb::dbSWire_create $vss ROUTED]]
proc draw {net layer x0 y0 x1 y1} {
  odb::dbSBox_create [dict get $::wires $net] $layer [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1] STRIPE
}
set rail_x0 [expr {[lindex $vdd_straps 0] - $::strap_width}]
set rail_x1 [expr {[lindex $vss_straps end] + $::strap_width}]
dict for {name span} $rails {
  draw [lindex [split $name _] 0] $top2 $rail_x0 [lindex $span 0] $rail_x1 [lindex $span 1]
}

# Straps
# TopMetal2 runs north-south across the core, and each strap meets its
# own rails through TopMetal1 jogs, with via arrays on the strap's end and
# across the rail. A VDD jog passes under the VSS rail. The jogs end at
# the core's edge, where they cover the edge row's vias and clear the
# next row's.
#
# A VSS strap that ran on TopMetal2 into its rails, with no via there,
# was joined to the south rail by only one resistor in the sign-off's IR
# solver, which then took 91% of the VSS current through the north taps
# (run record vss-rail-join).
dict for {net places} $strap_widths {
  foreach {x width} $places {
    set x0 [expr {$x - $width / 2.0}]
    set x1 [expr {$x + $width / 2.0}]
    draw $net $top2 $x0 [expr {$core_y0 - $reach}] $x1 [expr {$core_y1 + $reach}]
    draw $net $top1 $x0 [lindex [dict get $rails ${net}_south] 0] $x1 [expr {$core_y0 - $jog_gap}]
    draw $net $top1 $x0 [expr {$core_y1 + $jog_gap}] $x1 [lindex [dict get $rails ${net}_north] 1]
  }
}

# Taps
# Three per rail on each of the north and south edges, VDD at a sixth,
# half and five sixths of the die's width and VSS one pitch east of each.
# They are the top's supply pins.
foreach net {VDD VSS} {
  set bterm [odb::dbBTerm_create [$block findNet $net] $net]
  $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  foreach fraction {1 3 5} {
    set x [expr {$die_width * $fraction / 6.0 + ($net eq "VSS" ? $::strap_pitch : 0.0)}]
    foreach side {north south} {
      set span [dict get $rails ${net}_$side]
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $top2 [to_dbu [expr {$x - 10.0}]] [to_dbu [lindex $span 0]] [to_dbu [expr {$x + 10.0}]] [to_dbu [lindex $span 1]]
      $bpin setPlacementStatus FIRM
    }
  }
}

# Cell grid
# Metal1 rails under TopMetal1 straps that lie along the TopMetal2 straps.
# The stacked vias from the rails are three cuts wide. Across the strap's
# full width they blocked about ten Metal2 and ten Metal4 tracks under
# every strap, and the crossbar band overflowed there. Two cuts would need
# Metal3 fill for its minimum area.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $lane_strap_width -pitch $::strap_pitch -starts_with POWER \
  -offset [expr {$vdd_phase - $lane_strap_width / 2.0}]
add_pdn_stripe -grid core -layer TopMetal1 -width $lane_strap_width -nets VSS -pitch $::strap_pitch \
  -offset [expr {$west_vss - $core_x0 - $lane_strap_width / 2.0}] -number_of_straps 1
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 3
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Banks
# One pair of Metal5 straps crosses each bank's Metal4 supply pins across
# its middle. With a strap every 22.68 um, as in the lanes, the pins
# joined the grid in many rows and ran beside the TopMetal straps as a third
# north-south path: at bank 0, under the north-east VSS tap, one pin carried
# 73% of its DC limit at 1.25 times the power-virus power. Joined in one row
# the pins carry far less of that current, and the worst piece fell to 61%.
# The core's rails reach to 10 um of a bank, and a grid halo of that width
# refused the vias of a rail 10.1 um away
define_pdn_grid -name banks -macro -cells $::sram -grid_over_boundary -halo 8.0
add_pdn_stripe -grid banks -layer Metal5 -width 2.2 -pitch 22.68 -offset 98.0 -number_of_straps 1
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

# Lanes
# Via arrays join the TopMetal2 straps to the lanes' TopMetal1 straps.
define_pdn_grid -name lanes -macro -cells hib_lane -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# The drawn straps, rails and jogs join the grid by via arrays
define_pdn_grid -name drawn -existing
add_pdn_connect -grid drawn -layers {TopMetal1 TopMetal2}

pdngen
check_supplies {VDD VSS}
save_stage 3_grid
