{
 "top": "cabac_engine",
 "files": [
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
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "wanaka_cabac_tb",
  "files": [
   "rtl/wanaka_cabac.v",
   "rtl/hub/cabac_distributor.v",
   "rtl/hub/cabac_memory_bist.v",
   "rtl/hub/cabac_output_stage.v",
   "rtl/hub/cabac_power_control.v",
   "rtl/hub/cabac_register_bridge.v",
   "rtl/hub/cabac_registers.v",
   "rtl/hub/cabac_wavefront_link.v",
   "tb/wanaka_cabac_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_engine_0",
  "plusargs": [
   "+test=workload +status_watch",
   "+test=small_tu +status_watch",
   "+test=back_to_back +status_watch",
   "+test=one_engine",
   "+test=picture +status_watch",
   "+test=engines +hold_last_word +status_watch",
   "+test=power +hold_last_word +status_watch",
   "+test=resets +switched_takes +status_watch",
   "+test=mixed +ctu_ignored_ops +status_watch",
   "+test=stalls +ctu_ignored_ops +status_watch",
   "+test=corners +status_watch"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/cabac_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_64x28"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/cabac_engine.sdc"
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
