# Wanaka-CABAC engine partition, 960 MHz grade: the specification's limits.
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

# The SRAMs' power at 800 MHz (2.0 and 0.4 mW) scaled to 960 MHz.
[power]
macro_mw.fakeram_256x128 = 2.4
macro_mw.fakeram7_64x28 = 0.48

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.030]

# 960 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0417

[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 10.0

# Release 1.1's 8.77 mW an engine at 800 MHz, at the same energy a cycle
[[goal]]
figure = "power_mw"
max = 10.5
