# Top level, memory test
set hib_mode mbist
source constraints/hib.sdc
