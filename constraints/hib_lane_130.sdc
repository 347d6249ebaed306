# Lane partition, 130 MHz grade, sourced by its mode files with hib_mode
# set. evt_* keep their 6.0 ns outside, which leaves 7.692 - 6.0 - 0.26 =
# 1.43 ns for the skid register's input logic. The top's paths to the
# inner ports take some 3.5 ns at either grade, so those ports get 5.0 ns
# outside: 1.5 ns in hand for the top, and 2.43 ns inside the lane.
set core_period 7.692
set operation_budget 5.0
source constraints/hib_lane.sdc
