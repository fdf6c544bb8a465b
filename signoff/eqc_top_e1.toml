include = "signoff/eqc_top.limits.toml"
design = "designs/eqc_top_e1.json"

[vars]
# the routed partition's layout, abstract and timing views
partition = "build/aperture/results/asap7/eqc_aperture/base"

[files]
synth = "build/top/results/asap7/eqc_top/e1/1_2_yosys.v"
def = "build/top/results/asap7/eqc_top/e1/6_final.def"
gds = "build/top/results/asap7/eqc_top/e1/6_final.gds"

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

# Size of the ECO, from its patch (runs/e1.rst): 378 new cells (299 gates, 57 flip-flops, 17 port
# buffers and 5 leaf buffers) and 881 nets whose pins change. The goals leave a quarter more for the
# repairs' buffers and the router's rip-up of neighbours, and no released cell may move or change size.
[[goal]]
figure = "cells_added"
max = 470.0

[[goal]]
figure = "nets_rerouted"
max = 1100.0

[[goal]]
figure = "cells_moved"
max = 0.0

[[goal]]
figure = "cells_resized"
max = 0.0

# change E1 on the routed top of release 1.0
[frozen]
start = "build/top/results/asap7/eqc_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# except list written by flow/eco/frozen_except.py from the ECO's eco_changes.txt
except = [
  # the new flip-flops and their leaf buffers, which join the clock tree (E1-1)
  "u_reg_port.access_wdata[15]$_DFF_P_", "u_reg_port.access_wdata[16]$_DFF_P_",
  "u_reg_port.access_wdata[17]$_DFF_P_", "u_reg_port.access_wdata[18]$_DFF_P_",
  "u_reg_port.access_wdata[19]$_DFF_P_", "u_reg_port.access_wdata[20]$_DFF_P_",
  "u_reg_port.access_wdata[21]$_DFF_P_", "u_reg_port.access_wdata[22]$_DFF_P_",
  "u_reg_port.access_wdata[23]$_DFF_P_", "u_reg_port.access_wdata[24]$_DFF_P_",
  "u_reg_port.access_wdata[25]$_DFF_P_", "u_reg_port.access_wdata[26]$_DFF_P_",
  "u_reg_port.access_wdata[27]$_DFF_P_", "u_reg_port.access_wdata[28]$_DFF_P_",
  "u_reg_port.access_wdata[29]$_DFF_P_", "u_reg_port.access_wdata[30]$_DFF_P_",
  "u_reg_port.access_wdata[31]$_DFF_P_", "u_regs.exit_wait[0]$_SDFFE_PP0P_",
  "u_regs.exit_wait[1]$_SDFFE_PP0P_", "u_regs.exit_wait[2]$_SDFFE_PP0P_",
  "u_regs.train_exit[0]$_SDFFE_PP0P_", "u_regs.train_exit[10]$_SDFFE_PP0P_",
  "u_regs.train_exit[11]$_SDFFE_PP0P_", "u_regs.train_exit[12]$_SDFFE_PP0P_",
  "u_regs.train_exit[13]$_SDFFE_PP0P_", "u_regs.train_exit[14]$_SDFFE_PP0P_",
  "u_regs.train_exit[15]$_SDFFE_PP0P_", "u_regs.train_exit[16]$_SDFFE_PP0P_",
  "u_regs.train_exit[17]$_SDFFE_PP0P_", "u_regs.train_exit[18]$_SDFFE_PP0P_",
  "u_regs.train_exit[19]$_SDFFE_PP0P_", "u_regs.train_exit[1]$_SDFFE_PP0P_",
  "u_regs.train_exit[20]$_SDFFE_PP0P_", "u_regs.train_exit[21]$_SDFFE_PP0P_",
  "u_regs.train_exit[22]$_SDFFE_PP0P_", "u_regs.train_exit[23]$_SDFFE_PP0P_",
  "u_regs.train_exit[24]$_SDFFE_PP0P_", "u_regs.train_exit[25]$_SDFFE_PP0P_",
  "u_regs.train_exit[26]$_SDFFE_PP0P_", "u_regs.train_exit[27]$_SDFFE_PP0P_",
  "u_regs.train_exit[28]$_SDFFE_PP0P_", "u_regs.train_exit[29]$_SDFFE_PP0P_",
  "u_regs.train_exit[2]$_SDFFE_PP0P_", "u_regs.train_exit[30]$_SDFFE_PP0P_",
  "u_regs.train_exit[31]$_SDFFE_PP0P_", "u_regs.train_exit[3]$_SDFFE_PP0P_",
  "u_regs.train_exit[4]$_SDFFE_PP0P_", "u_regs.train_exit[5]$_SDFFE_PP0P_",
  "u_regs.train_exit[6]$_SDFFE_PP0P_", "u_regs.train_exit[7]$_SDFFE_PP0P_",
  "u_regs.train_exit[8]$_SDFFE_PP0P_", "u_regs.train_exit[9]$_SDFFE_PP0P_",
  "u_slicer.error_train$_SDFF_PP0_", "u_slicer.square_train$_SDFF_PP0_", "u_slicer.trained$_SDFFE_PP1P_",
  "u_slicer.window_close$_SDFF_PP0_", "u_slicer.window_eligible$_SDFFE_PP0P_", "clkbuf_eco_0",
  "clkbuf_eco_1", "clkbuf_eco_2", "clkbuf_eco_3", "clkbuf_eco_4",
  # the released gates of the changed registers' old input cones, left without a load
  "_062602_", "_072073_", "_072076_", "_072080_", "_072083_", "_072087_", "_072090_", "_072092_", "_072094_",
  "_072096_", "_072098_", "_062608_", "_072100_", "_072102_", "_072104_", "_072106_", "_072109_", "_072111_",
  "_072113_", "_072115_", "_072117_", "_072119_", "_062614_", "_072121_", "_072123_", "_062620_", "_062625_",
  "_062630_", "_062635_", "_062640_", "_072454_", "_072069_", "_063818_", "_062601_", "rebuffer1883",
  "rebuffer5144", "_072072_", "_072075_", "_072079_", "_072082_", "_072086_", "_072089_", "_072091_",
  "_072093_", "_072095_", "_072097_", "_062607_", "_072099_", "_072101_", "_072103_", "_072105_", "_072108_",
  "_072110_", "_072112_", "_072114_", "_072116_", "_072118_", "_062613_", "_072120_", "_072122_", "_062619_",
  "_062624_", "_062629_", "_062634_", "_062639_", "rebuffer5142", "_072065_", "_072068_", "rebuffer5143",
  "_062600_", "_072071_", "_072074_", "_072078_", "_072081_", "_072085_", "_072088_", "_063580_", "_063581_",
  "_063582_", "_062606_", "_062605_", "_063583_", "_063584_", "_072107_", "_063585_", "_063586_", "_063587_",
  "_063588_", "_062612_", "_063589_", "_062618_", "_062623_", "_062628_", "_062633_", "_062638_", "_062641_",
  "_072064_", "_072067_", "_062598_", "_062599_", "_062597_", "_062595_", "_072070_", "_072077_", "_072084_",
  "_062604_", "_062603_", "rebuffer1346", "_062611_", "_062617_", "_062621_", "_062622_", "_062626_",
  "_062627_", "_062631_", "_062632_", "_062636_", "_062637_", "rebuffer1887", "_072066_"
]
# end of the written except list
reason = "Change E1 adds 57 flip-flops (the new register TRAIN_EXIT, the 17 register-port input flip-flops of reg_wdata[31:15], the delay count and the slicer's eligibility flags) and, for them, five leaf buffers driven from the nets that drive the leaf buffers of their nearest released neighbours on the same clock; the clock tree gains these cells and sinks and nothing else. It replaces the input cones of CTRL.TRAIN and the 32 read-data flip-flops, and the released gates that fed only the old cones are removed. The lists are those that flow/eco/e1.tcl writes to eco_changes.txt in the ECO's results."
