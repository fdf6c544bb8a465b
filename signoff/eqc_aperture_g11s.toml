include = "signoff/eqc_aperture_g11.limits.toml"
design = "designs/eqc_aperture_g11.json"

[files]
synth = "build/aperture_g11s/results/asap7/eqc_aperture/g11s/1_2_yosys.v"
def = "build/aperture_g11s/results/asap7/eqc_aperture/g11s/6_final.def"
gds = "build/aperture_g11s/results/asap7/eqc_aperture/g11s/6_final.gds"

# port budgets, derived from the top's in doc/implementation.rst
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["smp_*"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["frame_*", "err_*", "cfg_*", "rst_n", "scan_en"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["spec_*", "ap_*"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.7]

# the grade's core period, which the constraints read in every mode
[[mode]]
name = "func"
sdc = ["constraints/eqc_aperture.sdc"]
vars = { CORE_PERIOD_PS = "908" }

[[mode]]
name = "shift"
sdc = ["constraints/eqc_aperture.sdc"]
vars = { CORE_PERIOD_PS = "908" }

[[macro]]
name = "fakeregfile_32x46"
model = ["build/g11/src/rtl/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/g11/src/rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched into four chains, the spare flip-flops with them, once global placement is done"
