# Top level, 115 MHz grade, operation
set hib_mode func
source constraints/hib_115.sdc
