include = ["signoff/wanaka_cabac.limits.toml", "signoff/wanaka_cabac.power.toml"]
design = "designs/wanaka_cabac.json"
patience = 4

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
lef = "build/cabac_engine/views/cabac_engine.lef"
gds = "build/cabac_engine/final/cabac_engine.gds"
lib = { slow = "build/cabac_engine/views/cabac_engine_slow.lib", typical = "build/cabac_engine/views/cabac_engine_typical.lib", fast = "build/cabac_engine/views/cabac_engine_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]
