# Top global placement and scan chains

source flow/hib/setup.tcl
load_stage 3_grid

set_routing_layers -signal $::signal_layers -clock $::clock_layers

# Readout guide
# The readout's cells are held to the gap between the middle bank pairs
# during global placement only. A lasting region would also keep every
# other cell out of the gap, the ro_* port buffers and the repair buffers
# of the read data among them. Synthesis kept only the names of the
# readout's registers and clock gates, so the unnamed gates whose loads
# all lie in the readout join them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[regexp {gen_bank\\?\[([34])\\?\]\.u_bank\.u_sram} [$inst getName] -> bank]} {
    set bank_box($bank) [$inst getBBox]
  }
}
set halo [expr {round(10.0 * $dbu)}]
set region [odb::dbRegion_create $block readout]
odb::dbBox_create $region [expr {[$bank_box(3) xMin] - $halo}] [expr {[$bank_box(4) yMax] + $halo}] \
  [[$block getCoreArea] xMax] [expr {[$bank_box(3) yMin] - $halo}]

set readout [dict create]
foreach inst [$block getInsts] {
  if {[string match u_bin.u_readout.* [$inst getName]]} {
    dict set readout [$inst getName] $inst
  }
}
set named [dict size $readout]
set grown 1
while {$grown} {
  set grown 0
  foreach inst [$block getInsts] {
    if {![string match _* [$inst getName]] || [dict exists $readout [$inst getName]]} {
      continue
    }
    set loads 0
    set outside 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[llength [[$iterm getNet] getBTerms]]} {
        incr outside
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          incr loads
          if {![dict exists $readout [[$load getInst] getName]]} {
            incr outside
          }
        }
      }
    }
    if {$loads && !$outside} {
      dict set readout [$inst getName] $inst
      set grown 1
    }
  }
}
set area 0.0
foreach inst [dict values $readout] {
  $region addInst $inst
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts "readout guide: $named named cells and [expr {[dict size $readout] - $named}] of their logic, [format %.0f $area] um2"

# Lane edge
# The lanes' register bus and scan links run north and south along the
# lanes' east edge, so cells are kept to half density in the 20 um there.
set lane_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hib_lane"} {
    set lane_east [expr {max($lane_east, [[$inst getBBox] xMax])}]
  }
}
set core [$block getCoreArea]
create_blockage -region [list [expr {double($lane_east) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double($lane_east) / $dbu + 20.0}] [expr {double([$core yMax]) / $dbu}]] -max_density 50

# Placement
# Timing weights the nets, but the buffers of its trial repairs are not
# kept: made while the cells still crowd, they added a fifth to the top's
# area for no slack. The placement stage repairs on the final places.
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.65
odb::dbRegion_destroy $region

# Spare cells of a speed grade (release 2.0), before the chains are
# stitched, so that the spare flops join them. SPARE_CELLS=none leaves them
# out, for the comparison in the run records.
if {$::grade ne "" && !([info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) eq "none")} {
  source flow/spares.tcl
  place_spares hib [list $::cell_lef [sram_view $::sram lef] $::lane_views/hib_lane.lef] \
    [list --eco-base $::env(BUILD)/hib/final.def --eco $::env(BUILD)/hib_saturation/final.def]
}

# Scan chains
# Chains 16 to 20 take the top's clk flops and chain 21 its APB flops, all
# ending at the north edge. Chains 0 to 15 run through the lanes.
set clk_inputs {}
set clk_outputs {}
foreach chain {16 17 18 19 20} {
  lappend clk_inputs "scan_in\[$chain\]"
  lappend clk_outputs "scan_out\[$chain\]"
}
set longest [stitch_scan_chains clk $clk_inputs $clk_outputs north]
set longest [expr {max($longest, [stitch_scan_chains apb_pclk {scan_in[21]} {scan_out[21]} north])}]
if {$longest > 1000} {
  error "scan: a chain of $longest flops"
}
check_constraints $::asynchronous_inputs

save_stage 4_global
