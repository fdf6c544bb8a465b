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

# core clock, speed grade G11 (1.1 GHz)
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline of the partition at 54% utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 11030.0
