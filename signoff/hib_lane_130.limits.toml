# Nashira-HIB lane partition, 130 MHz grade: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock: 130 MHz in operation and memory test, 25 MHz scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# any other clock that the constraints define
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.26]

# outline at RTL freeze: 52% starting utilization, at most 2% over
[[goal]]
figure = "die_area_um2"
max = 845000
