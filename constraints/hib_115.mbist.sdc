# Top level, 115 MHz grade, memory test
set hib_mode mbist
source constraints/hib_115.sdc
