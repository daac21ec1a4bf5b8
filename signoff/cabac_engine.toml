include = "signoff/cabac_engine.limits.toml"
design = "designs/cabac_engine.json"
patience = 3

[files]
synth = "build/cabac_engine/synth/cabac_engine.v"
def = "build/cabac_engine/final/cabac_engine.def"
gds = "build/cabac_engine/final/cabac_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/cabac_engine.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/cabac_engine.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]
