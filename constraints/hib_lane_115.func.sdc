# Lane partition, 115 MHz grade, operation
set hib_mode func
source constraints/hib_lane_115.sdc
