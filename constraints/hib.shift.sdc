# Top level, scan shift at 25 MHz
set hib_mode shift
source constraints/hib.sdc
