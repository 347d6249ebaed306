# Top level, 130 MHz grade, scan shift at 25 MHz
set hib_mode shift
source constraints/hib_130.sdc
