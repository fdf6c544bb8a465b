kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeregfile_32x46 = 1.2

# core clock, grade LP (1.0 GHz)
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline of the partition at 54% utilization, release 1.0's
[[goal]]
figure = "die_area_um2"
max = 11030.0

# workload power at the typical corner, at most 90% of release 1.0's 45.6 mW
[[goal]]
figure = "power_mw"
max = 41.0
