# Top level, 115 MHz grade of release 2.0, sourced by its mode files with
# hib_mode set. The core period of release 1.1, under which rst_n keeps its
# 8 ns budget of the 115 MHz limits.
set core_period 8.695
source constraints/hib.sdc
