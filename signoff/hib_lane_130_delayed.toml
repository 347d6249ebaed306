include = "signoff/hib_lane_130.limits.toml"
design = "$build/hib_lane_130_delayed/design.json"

# ECO 2 on the 130 MHz grade's routed lane of release 2.0: the
# delayed-coincidence filter, made in metal alone on the spare cells, from
# release 2.0's sources with ECO 2's patches

[vars]
stage = "final"
build = "build"

[files]
synth = "$build/hib_lane_130_delayed/synth.v"
def = "$build/hib_lane_130_delayed/$stage.def"
gds = "$build/hib_lane_130_delayed/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hib_lane_130.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hib_lane_130.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hib_lane_130.mbist.sdc"]

# Port budgets, from the top's budgets and its paths to the lane's pins
[[timing.port]]
name = ["evt_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["inc_*", "csr_*", "mbist_*", "scan_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["$build/eco_delayed/src/tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v", "$build/eco_delayed/src/tb/models/hib_sram_fault.sv"]

# The banks are not in the lane, but the testbench runs the lane inside the
# top's RTL and needs their model
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["$build/eco_delayed/src/tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v", "$build/eco_delayed/src/tb/models/hib_sram_fault.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for its scan twin and stitches the chains by location; the RTL reads no scan input and ties every scan output low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "the top's core reset, asserted asynchronously and released by the lane's own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizer, so the tester drives every reset pin from rst_n while no clock runs"

[[allow]]
what = "unread_input"
names = ["evt_data[46]", "evt_data[47]"]
reason = "bits 47 and 46 of the event word carry nothing, and the lane ignores them as the interface specification says; bit 45 flags a delayed coincidence (ECO 2)"

# Power of the power-virus window of the top's workload run, the IR reference
[power]
workload = "test=workload,period_ns=7.692"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# Release 2.0's routed lane, which the metal-only change may only rewire
[frozen]
start = "$build/hib_lane_130/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "ECO 2 rewires spare cells in Metal1 to Metal3 with Via1 and Via2 alone, so every cell, fill cell, pin and the outline stay as in release 2.0 and the wiring layers above Metal3 are held"

# The ECO's own targets, derived in its run record: metal only, so no cell
# added, removed, resized or moved, and at most the nets that the edits
# touch with room for the router's moves off the spares' pins
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100
