{
 "top": "wanaka_cabac",
 "files": [
  "build/src_compact/rtl/wanaka_cabac.v",
  "build/src_compact/rtl/hub/cabac_distributor.v",
  "build/src_compact/rtl/hub/cabac_memory_bist.v",
  "build/src_compact/rtl/hub/cabac_output_stage.v",
  "build/src_compact/rtl/hub/cabac_power_control.v",
  "build/src_compact/rtl/hub/cabac_register_bridge.v",
  "build/src_compact/rtl/hub/cabac_registers.v",
  "build/src_compact/rtl/hub/cabac_wavefront_link.v",
  "build/src_compact/rtl/engine/cabac_backend.v",
  "build/src_compact/rtl/engine/cabac_bin_code.v",
  "build/src_compact/rtl/engine/cabac_bin_compare.v",
  "build/src_compact/rtl/engine/cabac_bin_group.v",
  "build/src_compact/rtl/engine/cabac_bin_level.v",
  "build/src_compact/rtl/engine/cabac_bin_select.v",
  "build/src_compact/rtl/engine/cabac_binarizer.v",
  "build/src_compact/rtl/engine/cabac_bist_collar.v",
  "build/src_compact/rtl/engine/cabac_coder.v",
  "build/src_compact/rtl/engine/cabac_coef_ram.v",
  "build/src_compact/rtl/engine/cabac_context.v",
  "build/src_compact/rtl/engine/cabac_ctx_ram.v",
  "build/src_compact/rtl/engine/cabac_engine.v",
  "build/src_compact/rtl/engine/cabac_init.v",
  "build/src_compact/rtl/engine/cabac_init_rom.v",
  "build/src_compact/rtl/engine/cabac_intake.v",
  "build/src_compact/rtl/engine/cabac_last_position.v",
  "build/src_compact/rtl/engine/cabac_packer.v",
  "build/src_compact/rtl/engine/cabac_scan.v",
  "build/src_compact/rtl/engine/cabac_scan_position.v",
  "build/src_compact/rtl/common/cabac_clamp.v",
  "build/src_compact/rtl/common/cabac_clock_gate.v",
  "build/src_compact/rtl/common/cabac_sync.v"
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
   "build/src_compact/tb/wanaka_cabac_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases",
   "eco/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +status_watch",
   "+test=small_tu +status_watch",
   "+test=back_to_back +status_watch",
   "+test=one_engine",
   "+test=picture +status_watch",
   "+test=engines +hold_last_word +status_watch",
   "+test=power +sram_fault=u_engine_0.u_store_ram,u_engine_1.u_coef_ram,u_engine_2.u_save_ram,u_engine_3.u_coef_ram +hold_last_word +status_watch",
   "+test=resets +then=drop_flags +switched_takes +status_watch",
   "+test=mixed +ctu_ignored_ops +status_watch",
   "+test=stalls +ctu_ignored_ops +status_watch",
   "+test=corners +status_watch",
   "+test=two_consumers +status_watch"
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
