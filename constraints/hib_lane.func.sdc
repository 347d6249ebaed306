# Lane partition, operation
set hib_mode func
source constraints/hib_lane.sdc
