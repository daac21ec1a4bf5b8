# Wanaka-CABAC engine partition, compact derivative: the specification's limits.
# Port budgets of the partition follow the implementation and are set in its own configuration.
kind = "block"
kit = "asap7"

# Planned size 10,000 instances; the ceiling is twice that.
cells = 20000

[limits]
# 3% at 1.25 times the workload power is 2.4% at the workload power, shared 0.6% here and 1.8% at the top.
ir_drop_pct = 0.6

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_64x28 = 0.4

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25

[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 10.0

# Release 1.1's power goal for an engine at the workload, TT
[[goal]]
figure = "power_mw"
max = 8.77
