# Lane partition: libraries, views and settings

source flow/common.tcl
source flow/scan.tcl

set ::level hib_lane
set ::build $::env(BUILD)/hib_lane
set ::sram RM_IHPSG13_1P_512x32_c2_bm_bist
set ::asynchronous_inputs {rst_n}

read_lef $::tech_lef
read_lef $::cell_lef
read_lef [sram_view $::sram lef]
read_liberty [cell_lib]
read_liberty [sram_view $::sram lib]

set_dont_use $::dont_use

# The layout variant of the constraints leaves the test controls free
set hib_layout 1

# Routing
set ::signal_layers Metal2-Metal5
set ::clock_layers Metal3-Metal5

# Wires of the kit, from where the kit's flow keeps them
proc set_wire_values {} {
  source $::kit_flow/setRC.tcl
}

proc load_stage {name} {
  read_db $::build/$name.odb
  read_constraints constraints/hib_lane.func.sdc
  set_wire_values
}

# Supply straps on TopMetal1, at the pitch and offset that the top's
# TopMetal2 straps take over the lanes
set ::strap_pitch 75.6
set ::strap_offset 18.9
