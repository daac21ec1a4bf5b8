# Wanaka-CABAC engine partition: the specification's limits.
# Port budgets of the partition follow the implementation and are set in its own configuration.
kind = "block"
kit = "asap7"

# Planned size 10,000 instances; the ceiling is twice that.
cells = 20000

[limits]
# 3% at 1.25 times the workload power is 2.4% at the workload power, shared 0.3% here and 2.1% at the top.
ir_drop_pct = 0.3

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
