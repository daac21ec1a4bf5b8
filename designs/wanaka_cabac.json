{
 "top": "wanaka_cabac",
 "files": [
  "rtl/wanaka_cabac.v",
  "rtl/hub/cabac_distributor.v",
  "rtl/hub/cabac_memory_bist.v",
  "rtl/hub/cabac_output_stage.v",
  "rtl/hub/cabac_power_control.v",
  "rtl/hub/cabac_register_bridge.v",
  "rtl/hub/cabac_registers.v",
  "rtl/hub/cabac_wavefront_link.v",
  "rtl/engine/cabac_backend.v",
  "rtl/engine/cabac_bin_code.v",
  "rtl/engine/cabac_bin_compare.v",
  "rtl/engine/cabac_bin_group.v",
  "rtl/engine/cabac_bin_level.v",
  "rtl/engine/cabac_bin_select.v",
  "rtl/engine/cabac_binarizer.v",
  "rtl/engine/cabac_bist_collar.v",
  "rtl/engine/cabac_coder.v",
  "rtl/engine/cabac_coef_ram.v",
  "rtl/engine/cabac_context.v",
  "rtl/engine/cabac_ctx_ram.v",
  "rtl/engine/cabac_engine.v",
  "rtl/engine/cabac_init.v",
  "rtl/engine/cabac_init_rom.v",
  "rtl/engine/cabac_intake.v",
  "rtl/engine/cabac_last_position.v",
  "rtl/engine/cabac_packer.v",
  "rtl/engine/cabac_scan.v",
  "rtl/engine/cabac_scan_position.v",
  "rtl/common/cabac_clamp.v",
  "rtl/common/cabac_clock_gate.v",
  "rtl/common/cabac_sync.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "reg_clk",
   "period_ns": 10,
   "target_ns": 10
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "pwr_sw_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "wanaka_cabac_tb",
  "files": [
   "tb/wanaka_cabac_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=small_tu",
   "+test=back_to_back",
   "+test=one_engine",
   "+test=picture",
   "+test=engines",
   "+test=power",
   "+test=resets",
   "+test=mixed",
   "+test=stalls",
   "+test=corners"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/cabac_model.py",
 "macros": [
  "cabac_engine",
  "fakeram_256x128",
  "fakeram7_64x28"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/wanaka_cabac.sdc"
  ]
 },
 "goal": {
  "figure": "bench_group_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}