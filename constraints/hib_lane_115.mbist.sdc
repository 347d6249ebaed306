# Lane partition, 115 MHz grade, memory test
set hib_mode mbist
source constraints/hib_lane_115.sdc
