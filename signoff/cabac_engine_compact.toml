include = "signoff/cabac_engine_compact.limits.toml"
design = "designs/cabac_engine_compact.json"
patience = 3

[files]
synth = "build/cabac_engine_compact/synth/cabac_engine.v"
def = "build/cabac_engine_compact/final/cabac_engine.def"
gds = "build/cabac_engine_compact/final/cabac_engine.gds"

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

# Port budgets of the partition
# Every engine input comes from a hub register at the engine's south edge (the serializer,
# the link stage, the registers or the BIST sequencer), which leaves the engine 0.35 ns of
# clock-to-output and wire. Every output passes an isolation clamp or crosses the hub band
# before its first hub register, so the hub keeps 0.5 ns of each cycle.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.5]

# ss_ready comes from the output stage at the block's pins, up to three lanes away, and
# wf_out_ready from the consumer's link stage, so both keep 0.5 ns.
[[timing.port]]
name = ["ss_ready", "wf_out_ready"]
input_ns = [0.0, 0.5]

# Scan is stitched after placement, so the RTL's tied-off scan outputs become chain ends.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
