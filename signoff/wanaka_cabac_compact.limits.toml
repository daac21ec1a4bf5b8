# Wanaka-CABAC top level, compact derivative: the specification's limits.
kind = "block"
kit = "asap7"

# Planned size of the hub 8,000 instances; the ceiling is twice that.
cells = 16000

[limits]
# 3% at 1.25 times the workload power is 2.4% at the workload power, shared 1.8% here and 0.6% in the engine.
ir_drop_pct = 1.8

[routing]
top_layer = "M7"

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func", "func_sw_off"]
period_ns = 1.25

[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 10.0

[[timing.clock]]
name = "reg_clk"
period_ns = 10.0

# Every port: the neighbor's driver and load.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Coefficient bus, with its ready in the other direction.
[[timing.port]]
name = "coef_*"
modes = ["func", "func_sw_off"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Substreams, with their ready in the other direction.
[[timing.port]]
name = ["ss0_*", "ss1_*", "ss2_*", "ss3_*"]
modes = ["func", "func_sw_off"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

# Register port and power control.
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata", "pwr_*"]
modes = ["func", "func_sw_off"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[goal]]
figure = "bench_group_cycles"
max = 36

# At most 88% of the 800 MHz part's die (47,709.5 um2), 1.4:1, wide side south
[[goal]]
figure = "die_area_um2"
max = 41984.0

# Release 1.1's power goal for the block at the workload, TT
[[goal]]
figure = "power_mw"
max = 38.7
