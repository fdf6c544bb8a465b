include = "signoff/eqc_top_g11.limits.toml"
design = "designs/eqc_top_g11.json"

[vars]
# the routed partition's layout, abstract and timing views
partition = "build/aperture_g11s/results/asap7/eqc_aperture/g11s"

[files]
synth = "build/top_g11s/results/asap7/eqc_top/g11s/1_2_yosys.v"
def = "build/top_g11s/results/asap7/eqc_top/g11s/6_final.def"
gds = "build/top_g11s/results/asap7/eqc_top/g11s/6_final.gds"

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
model = ["build/g11/src/rtl/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/g11/src/rtl/models/fakeregfile_128x64.sv"]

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
# In this release the register port's view of the core reset, u_core_state, is cleared by rst_n without a
# reg_clk edge and feeds several of the port's flip-flops, so rst_n reaches reg_clk flip-flops that no entry
# lists and the check fails there (signoff/pending). Revision 3's top in release 1.4 carries the mend.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.*"]
modes = ["func"]
reason = "the core's asynchronous reset, released through u_core_reset"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "the register port's asynchronous reset, released through u_port_reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so during shift the resets are plain inputs held inactive"
