# Lane partition, memory test
set hib_mode mbist
source constraints/hib_lane.sdc
