# Top level, 130 MHz grade, memory test
set hib_mode mbist
source constraints/hib_130.sdc
