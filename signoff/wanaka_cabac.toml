include = ["signoff/wanaka_cabac.limits.toml", "signoff/wanaka_cabac.power.toml"]
design = "designs/wanaka_cabac.json"
patience = 4

# The engine's views. An early run before the engine is routed points these at the views of
# the placed engine with -D.
[vars]
engine_lef = "build/cabac_engine/views/cabac_engine.lef"
engine_slow = "build/cabac_engine/views/cabac_engine_slow.lib"
engine_typical = "build/cabac_engine/views/cabac_engine_typical.lib"
engine_fast = "build/cabac_engine/views/cabac_engine_fast.lib"

[files]
synth = "build/wanaka_cabac/synth/wanaka_cabac.v"
def = "build/wanaka_cabac/final/wanaka_cabac.def"
gds = "build/wanaka_cabac/final/wanaka_cabac.gds"

[[mode]]
name = "func"
sdc = ["constraints/wanaka_cabac.sdc"]

[[mode]]
name = "func_sw_off"
sdc = ["constraints/wanaka_cabac.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/wanaka_cabac.sdc"]

[[macro]]
name = "cabac_engine"
lef = "$engine_lef"
gds = "build/cabac_engine/final/cabac_engine.gds"
lib = { slow = "$engine_slow", typical = "$engine_typical", fast = "$engine_fast" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

# Scan ports
# Chains 0 to 10 shift on clk and chain 11 on reg_clk. The tester gets 40% of its clock's
# period at each end; in the functional modes this bounds only each chain's last flop.
[[timing.port]]
name = ["scan_in", "scan_out"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Shift mode keeps the functional budgets of the neighbour's ports in picoseconds, against
# the slower shift clock, so the ports stay constrained in every mode.
[[timing.port]]
name = "coef_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["ss0_*", "ss1_*", "ss2_*", "ss3_*"]
modes = ["scan_shift"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata", "pwr_*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
