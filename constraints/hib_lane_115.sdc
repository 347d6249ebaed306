# Lane partition, 115 MHz grade of release 2.0, sourced by its mode files
# with hib_mode set. The figures of release 1.1's lane, written here so
# that the grade's flow reads them as its own: the core period, and 5.5 ns
# outside the inner ports (the top's paths to them take some 3.5 ns).
set core_period 8.695
set operation_budget 5.5
source constraints/hib_lane.sdc
