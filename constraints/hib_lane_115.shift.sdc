# Lane partition, 115 MHz grade, scan shift at 25 MHz
set hib_mode shift
source constraints/hib_lane_115.sdc
