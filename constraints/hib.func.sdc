# Top level, operation
set hib_mode func
source constraints/hib.sdc
