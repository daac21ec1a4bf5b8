# Wanaka-CABAC top level with the drop flags change: the specification's limits, the same as the top's.
kind = "block"
kit = "asap7"

# Planned size of the hub 8,000 instances; the ceiling is twice that.
cells = 16000

[limits]
# 3% at 1.25 times the workload power is 2.4% at the workload power, shared 2.1% here and 0.3% in the engine.
ir_drop_pct = 2.1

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

# Outline fixed at RTL freeze: 258.336 um (south) by 184.680 um, 1.4:1 at 52% starting utilization.
[[goal]]
figure = "die_area_um2"
min = 47709.0
max = 47710.0
