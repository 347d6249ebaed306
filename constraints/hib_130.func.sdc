# Top level, 130 MHz grade, operation
set hib_mode func
source constraints/hib_130.sdc
