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

# Faults of the drop flags (release 1.3's, eco/faults/), each planted in the part's patched
# copy of the RTL
[[fault]]
name = "lost_set"
build = "patch -p1 -F0 -d build/src < eco/faults/lost_set.patch"
fails = "bench"

[[fault]]
name = "ignored_clear"
build = "patch -p1 -F0 -d build/src < eco/faults/ignored_clear.patch"
fails = "bench"

[[fault]]
name = "clear_beats_set"
build = "patch -p1 -F0 -d build/src < eco/faults/clear_beats_set.patch"
fails = "bench"

[[fault]]
name = "wrong_engine"
build = "patch -p1 -F0 -d build/src < eco/faults/wrong_engine.patch"
fails = "bench"

[[fault]]
name = "rst_keeps_flag"
build = "patch -p1 -F0 -d build/src < eco/faults/rst_keeps_flag.patch"
fails = "bench"

# Release 1.1 gates the register clocks, and takes the whole block to 20% under release 1.0's
# workload power at TT.
[[goal]]
figure = "power_mw"
max = 38.7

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

# Scan is stitched after placement, so the RTL's tied-off scan outputs become chain ends.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# Crossings
# The interface specification's "Registers", "Resets" and "Power sequence" give these
# schemes. The first entry that matches takes a crossing, so the isolation copy's
# synchronizer stands before the static entry for the rest of pwr_iso_en.
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n", "pwr_sw_rst_n"]
reason = "each asynchronous reset enters a two-flop synchronizer of the clock it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.request_level", "u_register_bridge.acknowledge_level"]
reason = "the register bridge's four-phase handshake: the request level into clk and the acknowledge level back into reg_clk, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.hold_addr", "u_register_bridge.hold_write", "u_register_bridge.hold_wdata"]
reason = "held in reg_clk from the request until the acknowledge returns; clk reads them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data"]
reason = "held in clk from the access until the next request; reg_clk loads reg_rdata only when the synchronized acknowledge is high"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_iso_en"]
to = ["u_power_control.u_isolation_sync.first_stage"]
reason = "STATUS.sw_isolated, the clk copy of the isolation request"

[[crossing]]
scheme = "static"
from = ["pwr_iso_en"]
reason = "through the clamps of engines 2 and 3 into the hub: pwr_iso_en changes only while both engines are disabled and idle (Power sequence), so the registers behind the clamps see it settled; the bench's power runs check the outputs around each change"
