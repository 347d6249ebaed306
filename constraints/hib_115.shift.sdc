# Top level, 115 MHz grade, scan shift at 25 MHz
set hib_mode shift
source constraints/hib_115.sdc
