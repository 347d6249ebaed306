# Planted fault of the memory test enable check: the case analysis of
# release 2.0's top constraints, which held the output of the register that
# drives every bank's A_BIST_EN at 0 in func and at 1 in mbist and so left
# its paths untimed. Read after a mode's constraints, the check must fail.
set bist_enable [get_fanin -to [get_pins */A_BIST_EN] -startpoints_only -only_cells]
set bist_enable [get_pins -of_objects $bist_enable -filter "direction == output"]
if {$::hib_mode eq "mbist"} {
  # Planted: the register's output held high in memory test
  set_case_analysis 1 $bist_enable
} elseif {$::hib_mode eq "func"} {
  # Planted: the register's output held low in operation
  set_case_analysis 0 $bist_enable
}
