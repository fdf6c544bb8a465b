include = "signoff/eqc_top_g11.limits.toml"
design = "designs/eqc_top_g11s_e2.json"

[vars]
# the routed partition's layout, abstract and timing views
partition = "build/aperture_g11s/results/asap7/eqc_aperture/g11s"

# the resynthesized revision 3 RTL, against which the ECO's netlist is proved, and the ECO's layout
[files]
synth = "build/top_g11s/results/asap7/eqc_top/e2/1_2_yosys.v"
def = "build/top_g11s/results/asap7/eqc_top/e2/6_final.def"
gds = "build/top_g11s/results/asap7/eqc_top/e2/6_final.gds"

# scan ports
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.35]

[[mode]]
name = "func"
sdc = ["constraints/eqc_top.sdc"]
vars = { CORE_PERIOD_PS = "908" }

[[mode]]
name = "shift"
sdc = ["constraints/eqc_top.sdc"]
vars = { CORE_PERIOD_PS = "908" }

[[macro]]
name = "eqc_aperture"
lef = "$partition/eqc_aperture.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/eqc_aperture_slow.lib", typical = "$partition/eqc_aperture_typical.lib", fast = "$partition/eqc_aperture_fast.lib" }

[[macro]]
name = "fakeregfile_32x46"
model = ["build/e2/src/rtl/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/e2/src/rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched into eight chains, the spare flip-flops with them, once global placement is done"

# register port, reg_clk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request"]
reason = "the request is synchronized into clk by u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_write", "u_reg_port.access_addr", "u_reg_port.access_wdata"]
reason = "the master holds the fields while reg_req is high, and the core takes them only after the synchronized request"

# register port, clk to reg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.done"]
reason = "completion is synchronized into reg_clk by u_done_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_data"]
reason = "the read data is held in the core from the access on, and reg_rdata takes it only after the synchronized completion"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through its domain's eqc_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so during shift the resets are plain inputs held inactive"

# Change E2 on the routed top of G11's base, in the metal layers alone: the spares that the patch uses keep
# their places and change only their connections, which netlist and logic would report, so those two are
# not kept.
[frozen]
start = "build/top_g11s/results/asap7/eqc_top/g11s/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "the ECO joins spare cells near the register bank and routes its nets on M2 to M4 with every other net held; the released nets that gain a pin and reached M5 (in run e2a the inverted reset, the ID address decode and the buffered CTRL.TRAIN) are routed again below it, so M5 and V4 change too"

# Size of the ECO: 11 spares joined and 27 nets routed again in run e2a (eco_nets.txt in the ECO's results):
# the 9 new gate outputs, the 2 chain nets that the spare flip-flops already drive, the 11 released nets
# that gain or lose a pin and the 5 tie nets of the clusters used. A rebuild may take other copies of a
# signal or other clusters, with their ties, so the bound leaves a quarter more; no cell may be added,
# removed, moved or resized.
[[goal]]
figure = "nets_rerouted"
max = 34.0

[[goal]]
figure = "cells_added"
max = 0.0

[[goal]]
figure = "cells_removed"
max = 0.0

[[goal]]
figure = "cells_moved"
max = 0.0

[[goal]]
figure = "cells_resized"
max = 0.0
