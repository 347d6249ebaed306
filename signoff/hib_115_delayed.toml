include = "signoff/hib.limits.toml"
design = "$build/hib_115_delayed/design.json"

# ECO 2 on the 115 MHz grade's routed top of release 2.0: the
# delayed-coincidence filter, made in metal alone on the spare cells. Its
# sources are release 2.0's with ECO 2's patches, in a design.json that
# make writes with the bench's clock at the grade's period.
[vars]
stage = "final"
build = "build"

[files]
synth = "$build/hib_115_delayed/synth.v"
def = "$build/hib_115_delayed/$stage.def"
gds = "$build/hib_115_delayed/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hib_115.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hib_115.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hib_115.mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["$build/eco_delayed/src/tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v", "$build/eco_delayed/src/tb/models/hib_sram_fault.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["$build/eco_delayed/src/tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v", "$build/eco_delayed/src/tb/models/hib_sram_fault.sv"]

[[macro]]
name = "hib_lane"
lef = "$build/hib_lane_115_delayed/views/hib_lane.lef"
gds = "$build/hib_lane_115_delayed/final.gds"
lib = { slow = "$build/hib_lane_115_delayed/views/hib_lane_slow_1p08V_125C.lib", typical = "$build/hib_lane_115_delayed/views/hib_lane_typ_1p20V_25C.lib", fast = "$build/hib_lane_115_delayed/views/hib_lane_fast_1p32V_m40C.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops of clk and apb_pclk for their scan twins and stitches chains 16 to 21 by location; the RTL ties those scan outputs low"

# Resets, each into a reset synchronizer of its own domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn", "tap_trst_n"]
modes = ["func", "mbist"]
reason = "each reset is asserted asynchronously and released by a two-stage reset synchronizer in its own domain, the lanes' own included"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn", "tap_trst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives every reset pin directly while no clock runs"

# Clock crossings: the APB handshake, and MBIST start and status with the TAP
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request", "u_regs.acknowledge", "u_tap.mbist_start_request", "u_mbist.busy", "u_mbist.done", "u_mbist.failed", "u_mbist.refused"]
reason = "levels into two-stage synchronizers: the handshake's request and acknowledge between the APB and core domains, the TAP's MBIST start into the core and the MBIST status into the TAP"

[[crossing]]
scheme = "reset"
from = ["u_regs.core_active"]
reason = "the core's flag that it is out of reset, which the APB side synchronizes so that a transfer ends with pslverr while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_address", "u_apb_slave.request_write", "u_apb_slave.request_wdata"]
reason = "request data, loaded only while request and acknowledge are both low and held until the acknowledge falls; the core reads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_rdata", "u_regs.response_error"]
reason = "response data, loaded before the acknowledge rises and held while it is high; the APB side reads it on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func", "mbist"]
reason = "outside shift the scan inputs reach only the scan flops' scan inputs, which scan_en low deselects"

# Power of the power-virus window of the workload run, the IR reference.
# Taps on the TopMetal2 rails: VDD at a sixth, half and five sixths of the
# die's width on the north and south edges, VSS one strap pitch east
[power]
workload = "test=workload,period_ns=8.695"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
sources.VDD = [["TopMetal2", 460.4, 2288.82], ["TopMetal2", 1381.2, 2288.82], ["TopMetal2", 2302.0, 2288.82], ["TopMetal2", 460.4, 13.2], ["TopMetal2", 1381.2, 13.2], ["TopMetal2", 2302.0, 13.2]]
sources.VSS = [["TopMetal2", 536.0, 2266.82], ["TopMetal2", 1456.8, 2266.82], ["TopMetal2", 2377.6, 2266.82], ["TopMetal2", 536.0, 35.2], ["TopMetal2", 1456.8, 35.2], ["TopMetal2", 2377.6, 35.2]]

[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_pprot", "apb_paddr[0]", "apb_paddr[1]"]
reason = "the slave starts a transfer on apb_psel and answers only in the access phase, so apb_penable is not needed; apb_pprot and the byte offset of apb_paddr are ignored, as the interface specification says"

# Release 2.0's routed top, which the metal-only change may only rewire, and
# whose supply TopMetal2 it draws back off the kit's wide-line space rule
[frozen]
start = "$build/hib_115/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2"]
reason = "ECO 2 rewires spare cells in Metal1 to Metal3 with Via1 and Via2 alone, so every cell, fill cell, pin and the outline stay as in release 2.0 and the wiring layers above Metal3 are held but TopMetal2, whose supply rails and west VDD strap are drawn back where they broke the kit's wide-line space rule TM2.bR, with every via array and tap pin kept"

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
max = 4

# Faults planted in the ECO's patched sources, each of which a bench run must catch
[[fault]]
name = "delayed_markers"
build = "patch -d $build/eco_delayed/src -p1 -F0 -i tests/cases/faults/delayed_markers.patch"
fails = "bench:run/test=frames,period_ns=8.695"

[[fault]]
name = "delayed_credit"
build = "patch -d $build/eco_delayed/src -p1 -F0 -i tests/cases/faults/delayed_credit.patch"
fails = "bench:run/test=workload,period_ns=8.695"

[[fault]]
name = "delayed_counted"
build = "patch -d $build/eco_delayed/src -p1 -F0 -i tests/cases/faults/delayed_counted.patch"
fails = "bench:run/test=workload,period_ns=8.695"

[[fault]]
name = "delayed_not_reset"
build = "patch -d $build/eco_delayed/src -p1 -F0 -i tests/cases/faults/delayed_not_reset.patch"
fails = "bench:run/test=registers,period_ns=8.695"

[[fault]]
name = "delayed_live_flag"
build = "patch -d $build/eco_delayed/src -p1 -F0 -i tests/cases/faults/delayed_live_flag.patch"
fails = "bench:run/test=workload,period_ns=8.695"

[[fault]]
name = "delayed_skid_flag"
build = "patch -d $build/eco_delayed/src -p1 -F0 -i tests/cases/faults/delayed_skid_flag.patch"
fails = "bench:run/test=frames,period_ns=8.695"

[[fault]]
name = "delayed_decode"
build = "patch -d $build/eco_delayed/src -p1 -F0 -i tests/cases/faults/delayed_decode.patch"
fails = "bench:run/test=registers,period_ns=8.695"

[[fault]]
name = "delayed_ignored"
build = "patch -d $build/eco_delayed/src -p1 -F0 -i tests/cases/faults/delayed_ignored.patch"
fails = "bench:run/test=workload,period_ns=8.695"

[[fault]]
name = "delayed_hold"
build = "patch -d $build/eco_delayed/src -p1 -F0 -i tests/cases/faults/delayed_hold.patch"
fails = "bench:run/test=frames,period_ns=8.695"

[[fault]]
name = "delayed_slot"
build = "patch -d $build/eco_delayed/src -p1 -F0 -i tests/cases/faults/delayed_slot.patch"
fails = "bench:run/test=tables,period_ns=8.695"

[[fault]]
name = "delayed_read"
build = "patch -d $build/eco_delayed/src -p1 -F0 -i tests/cases/faults/delayed_read.patch"
fails = "bench:run/test=registers,period_ns=8.695"

[[fault]]
name = "delayed_bit"
build = "patch -d $build/eco_delayed/src -p1 -F0 -i tests/cases/faults/delayed_bit.patch"
fails = "bench:run/test=registers,period_ns=8.695"

