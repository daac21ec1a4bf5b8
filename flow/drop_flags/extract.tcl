# Drop flags, release 1.3: extraction and timing of the changed top, as the flow's post-route stage
# reads a level

set clock_tree_built 1
source $::env(FLOW_DIR)/top/read_top.tcl
source $::env(FLOW_DIR)/report.tcl
set_propagated_clock [all_clocks]
set out $::env(FLOW_OUT)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/wanaka_cabac.spef
foreach scene $corners {
  read_spef -corner $scene $out/wanaka_cabac.spef
}
report_stage $out/timing.rpt
