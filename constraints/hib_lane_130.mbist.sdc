# Lane partition, 130 MHz grade, memory test
set hib_mode mbist
source constraints/hib_lane_130.sdc
