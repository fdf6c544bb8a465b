kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 2.25

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# resets and register-port crossings, bounded by one core period
[timing]
max_delay_ns = 1.0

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

# register port clock
[[timing.clock]]
name = "reg_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# samples from the adc interface blocks
[[timing.port]]
name = ["smp*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.45]

# soft symbols to the decoder
[[timing.port]]
name = ["sym_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.55]

# register port
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata"]
modes = ["func", "shift"]
output_ns = [0.0, 4.0]

# drive and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# throughput, one soft symbol every two cycles
[[goal]]
figure = "bench_cycles_per_symbol"
max = 2.0

# outline of the top: eight partition outlines, channels of at most 12 um and the spine, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 115000.0

# workload power of the whole block at the typical corner, eight partitions included, at most 90% of release 1.0's 401.1 mW
[[goal]]
figure = "power_mw"
max = 361.0
