# Nashira-HIB top level, 130 MHz grade: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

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

# APB clock: 50 MHz, asynchronous to clk
[[timing.clock]]
name = ["apb_pclk"]
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# TAP clock: 25 MHz in every mode
[[timing.clock]]
name = ["tap_tck"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# any other clock that the constraints define
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.26]

# event links, west edge: the outside delay of 115 MHz, now 73% of the period
[[timing.port]]
name = ["evt*"]
modes = ["func", "mbist"]
input_ns = [0.0, 5.65]
output_ns = [0.0, 5.65]

# readout to the DMA neighbor, east edge: the outside delay of 115 MHz
[[timing.port]]
name = ["ro_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# APB and test, north edge; rst_n is asynchronous and bounded to one core period
[[timing.port]]
name = ["apb_*", "tap_*", "scan_*"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# scan shift: every port at the test budget
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# sustained throughput with a quarter of events on the eight central voxels, at merge depth 4
[[goal]]
figure = "bench_hotspot_events_per_cycle"
min = 3.5

# acceptance to bank write, without contention
[[goal]]
figure = "bench_event_latency_cycles"
max = 30

# outline at RTL freeze: 52% starting utilization of the core less the lanes,
# with the tap-rail margins, at most 2% over
[[goal]]
figure = "die_area_um2"
max = 6530000
