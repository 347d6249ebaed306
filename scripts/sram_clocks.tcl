# SRAM clock pins against the registers that capture their read data, one
# routed level and corner a session

source flow/common.tcl

set level $::env(SRAM_LEVEL)
set corner $::env(SRAM_CORNER)
set ::build $::env(SRAM_BUILD)

read_lef $::tech_lef
read_lef $::cell_lef
read_liberty [cell_lib $corner]
if {$level eq "hib_lane"} {
  set sram RM_IHPSG13_1P_512x32_c2_bm_bist
  set constraints constraints/[graded hib_lane].func.sdc
} else {
  set sram RM_IHPSG13_2P_512x32_c2_bm_bist
  set lane_views [expr {[info exists ::env(SRAM_LANE_VIEWS)] ? $::env(SRAM_LANE_VIEWS) : "$::env(BUILD)/[graded hib_lane]/views"}]
  read_lef $lane_views/hib_lane.lef
  read_liberty $lane_views/hib_lane_$corner.lib
  set constraints constraints/[graded hib].func.sdc
}
read_lef [sram_view $sram lef]
read_liberty [sram_view $sram lib $corner]
read_db $::build/final.odb
read_spef $::build/final.spef
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# A planted fault: 0.5 ns more wire on one SRAM's clock pin must fail
if {[info exists ::env(SRAM_PLANT)] && $::env(SRAM_PLANT)} {
  set macro [lindex [get_cells -hierarchical *u_macro] 0]
  set pin [get_pins -of_objects $macro -filter "lib_pin_name == A_CLK"]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set_assigned_delay -net -from $driver -to $pin 0.5
}

# Each clock pin of each SRAM whose read port feeds registers must arrive
# no later than the earliest of them
set late 0
set checked 0
foreach macro [get_cells -hierarchical *u_macro] {
  foreach port {A B} {
    set clock [get_pins -quiet -of_objects $macro -filter "lib_pin_name == ${port}_CLK"]
    set outputs [get_pins -quiet -of_objects $macro -filter "lib_pin_name =~ ${port}_DOUT*"]
    if {![llength $clock] || ![llength $outputs]} {
      continue
    }
    set registers [get_fanout -from $outputs -endpoints_only -only_cells]
    if {![llength $registers]} {
      continue
    }
    set earliest {}
    foreach register $registers {
      set arrival [get_property [get_pins -of_objects $register -filter "lib_pin_name == CLK"] arrival_max_rise]
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
    }
    set arrival [get_property $clock arrival_max_rise]
    set lead [expr {$earliest - $arrival}]
    incr checked
    puts [format "%-8s %-48s %s_CLK %.3f ns, %d read registers from %.3f ns, lead %.3f ns" \
      [expr {$lead < 0 ? "LATE" : "ok"}] [get_full_name $macro] $port $arrival [llength $registers] $earliest $lead]
    if {$lead < 0} {
      incr late
    }
  }
}
if {!$checked} {
  error "$level at $corner: no SRAM read port with registers found"
}
if {$late} {
  error "$level at $corner: $late SRAM clock pins arrive after their read registers"
}
puts "sram-clocks: $level at $corner, all $checked SRAM clock pins ahead of their read registers"
