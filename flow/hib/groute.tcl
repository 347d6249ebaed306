# Top global route, antenna cells and timing repair on the routes

set ::timing_corners {slow fast}
set ::clock_tree_built 1
source flow/hib/setup.tcl
load_stage 7_repair
set_routing_layers -signal $::signal_layers -clock $::clock_layers

# Antenna cells at the lanes
# The router knows the lanes only by their abstract, so a long top wire
# into a lane's input, or from a lane's output to a top gate, can break
# the antenna rule in the merged layout unseen. Each lane input, and each
# gate that a lane drives, gets a diode beside its pin.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "hib_lane"} {
    continue
  }
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} || [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set gates [list $iterm]
    } else {
      set gates {}
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && ![[[$other getInst] getMaster] isBlock]} {
          lappend gates $other
        }
      }
    }
    foreach gate $gates {
      lassign [$gate getAvgXY] found x y
      set cell [odb::dbInst_create $block $diode antenna_[incr count]]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
    }
  }
}
puts "antenna cells: $count"
global_connect
detailed_placement
check_placement

# Capacity
# Lighter than in the lanes, because the top's cells have few pins for
# their area. Metal2 is cut by 0.3, since the lanes' register bus
# overflowed at 0.4 where it runs along their east edge. TopMetal1 keeps
# its full capacity. Its wires need 3.28 um, so a 7.2 um gcell holds two,
# and a cut of 0.1 rounded that down to one and took 39% of the only
# layer that crosses the banks from north to south.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.1
global_route -verbose -congestion_report_file $::build/8_groute_congestion.rpt
estimate_parasitics -global_routing
report_stage 8_groute_before_repair

# Timing repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental -verbose

# Antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement

estimate_parasitics -global_routing
report_stage 8_groute
save_stage 8_groute
