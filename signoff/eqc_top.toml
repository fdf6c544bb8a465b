include = "signoff/eqc_top.limits.toml"
design = "design.json"

[vars]
# the routed partition's layout, abstract and timing views
partition = "build/aperture/results/asap7/eqc_aperture/base"

[files]
synth = "build/top/results/asap7/eqc_top/base/1_2_yosys.v"
def = "build/top/results/asap7/eqc_top/base/6_final.def"
gds = "build/top/results/asap7/eqc_top/base/6_final.gds"

# scan ports, and the specification's budgets carried into the shift mode
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["smp*"]
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["sym_*"]
modes = ["shift"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[mode]]
name = "func"
sdc = ["constraints/eqc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eqc_top.sdc"]

[[macro]]
name = "eqc_aperture"
lef = "$partition/eqc_aperture.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/eqc_aperture_slow.lib", typical = "$partition/eqc_aperture_typical.lib", fast = "$partition/eqc_aperture_fast.lib" }

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched into eight chains after the first placement"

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

[[allow]]
what = "unread_input"
names = ["reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register port is 32 bits wide and no register has a writable field above bit 14; writes to those bits are ignored as the interface specifies"
