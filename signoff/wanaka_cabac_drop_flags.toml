# Release 1.3's drop flags change, made in metal only on the release 1.2 top. Nothing runs this
# configuration now that the 800 MHz part is laid out with the drop flags in its RTL; it is
# signed off with the rest of the tree at commit 461a216 (make signoff there).
include = ["signoff/wanaka_cabac_drop_flags.limits.toml", "signoff/wanaka_cabac.power.toml"]
design = "designs/wanaka_cabac_drop_flags.json"
patience = 4

# The engine's views. An early run before the engine is routed points these at the views of
# the placed engine with -D.
[vars]
engine_lef = "build/cabac_engine/views/cabac_engine.lef"
engine_slow = "build/cabac_engine/views/cabac_engine_slow.lib"
engine_typical = "build/cabac_engine/views/cabac_engine_typical.lib"
engine_fast = "build/cabac_engine/views/cabac_engine_fast.lib"

# The patched RTL synthesized by the top's own script, and the changed top
[files]
synth = "build/drop_flags/synth/wanaka_cabac.v"
def = "build/drop_flags/final/wanaka_cabac.def"
gds = "build/drop_flags/final/wanaka_cabac.gds"

# Metal only, on the final 1.2 top database that the released GDS is streamed from. Sign-off's
# router reads an older database schema than the flow writes, so the start is the DEF written
# with that database.
[frozen]
start = "build/wanaka_cabac/eco.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "The four spare flops that hold the drop flags join the nearest ungated clk leaf of their groups, which adds them to the clock tree as sinks. Every net of the change's list lands V1 vias on cell pins, whose M1 rectangles (18 by 22 nm) lie inside the pins' own M1, so the M1 mask stays as it was (the change's mask comparison finds no M1 difference) while this check counts each such via as an M1 change. The change routes on M2 to M7 only. The list is written by scripts/frozen_except.py from the change's own lists."
except = [
  "spare_g00_dff0",
  "spare_g01_dff0",
  "spare_g02_dff0",
  "spare_g03_dff0",
  "_01304_",
  "_01305_",
  "_01522_",
  "_01523_",
  "_01524_",
  "_01525_",
  "_02128_",
  "_03109_",
  "_03110_",
  "_03111_",
  "_03112_",
  "_03113_",
  "_03114_",
  "_03115_",
  "_03116_",
  "_08817_",
  "_08828_",
  "_08839_",
  "_08852_",
  "clknet_leaf_42_clk",
  "clknet_leaf_43_clk",
  "clknet_leaf_44_clk",
  "clknet_leaf_45_clk",
  "drop_clear_data_0",
  "drop_clear_data_1",
  "drop_clear_data_2",
  "drop_clear_data_3",
  "drop_clear_n_0",
  "drop_clear_n_1",
  "drop_clear_n_2",
  "drop_clear_n_3",
  "drop_flag_0",
  "drop_flag_1",
  "drop_flag_2",
  "drop_flag_3",
  "drop_flag_next_n_0",
  "drop_flag_next_n_1",
  "drop_flag_next_n_2",
  "drop_flag_next_n_3",
  "drop_flag_scan_in_1",
  "drop_flag_scan_in_2",
  "drop_keep_n_0",
  "drop_keep_n_1",
  "drop_keep_n_2",
  "drop_keep_n_3",
  "net159",
  "net160",
  "net4027",
  "net5581",
  "net5582",
  "net5600",
  "net5601",
  "net5602",
  "net5738",
  "scan_enable_0_102",
  "scan_enable_0_5",
  "scan_enable_0_58",
  "spare_g00_tielo",
  "spare_g01_tielo",
  "spare_g02_tielo",
  "spare_g03_tielo",
  "status_access_write",
  "status_address",
  "status_address_bit1",
  "status_address_high",
  "status_address_low",
  "status_address_middle",
  "status_read",
  "status_read_bit11",
  "status_read_bit12",
  "status_read_bit13",
  "status_read_bit14",
  "status_write",
]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change's own list of edits names 75 nets (build/drop_flags/final/changed_nets.tsv).
[[goal]]
figure = "nets_rerouted"
min = 75
max = 75

# The power goal of release 1.1: 20% under release 1.0's workload power at TT
[[goal]]
figure = "power_mw"
max = 38.7

# Faults of the drop flags, each planted in the patched copy of the RTL. The new case, carried by
# the resets run, must fail on each.

[[fault]]
name = "lost_set"
build = "patch -p1 -F0 -d build/drop_flags/src < eco/faults/lost_set.patch"
fails = "bench"

[[fault]]
name = "ignored_clear"
build = "patch -p1 -F0 -d build/drop_flags/src < eco/faults/ignored_clear.patch"
fails = "bench"

[[fault]]
name = "clear_beats_set"
build = "patch -p1 -F0 -d build/drop_flags/src < eco/faults/clear_beats_set.patch"
fails = "bench"

[[fault]]
name = "wrong_engine"
build = "patch -p1 -F0 -d build/drop_flags/src < eco/faults/wrong_engine.patch"
fails = "bench"

[[fault]]
name = "rst_keeps_flag"
build = "patch -p1 -F0 -d build/drop_flags/src < eco/faults/rst_keeps_flag.patch"
fails = "bench"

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
