# Planted fault of the memory test enable check: the case analysis of
# release 2.0's lane constraints, which held mbist_en at 0 in func and at 1
# in mbist and so left its paths untimed. Read after a mode's constraints,
# the check must fail.
if {$::hib_mode eq "mbist"} {
  # Planted: the port held high in memory test
  set_case_analysis 1 [get_ports mbist_en]
} elseif {$::hib_mode eq "func"} {
  # Planted: the port held low in operation
  set_case_analysis 0 [get_ports mbist_en]
}
