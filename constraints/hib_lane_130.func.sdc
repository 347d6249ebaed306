# Lane partition, 130 MHz grade, operation
set hib_mode func
source constraints/hib_lane_130.sdc
