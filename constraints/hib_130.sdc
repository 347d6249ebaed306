# Top level, 130 MHz grade, sourced by its mode files with hib_mode set.
# Only the core period changes. The port budgets keep their values in ns,
# since the delays outside the block are the chip's wires and neighbours,
# and the reset and crossing bounds follow the period.
set core_period 7.692
source constraints/hib.sdc
