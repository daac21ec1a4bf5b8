# Early engine views for the top's floorplan, from the placed partition at the slow corner

source $::env(FLOW_DIR)/read_design.tcl
set views $::env(FLOW_OUT)/early

estimate_parasitics -placement
write_timing_model -library_name cabac_engine_slow $views/cabac_engine_slow.lib
write_abstract_lef -bloat_occupied_layers $views/cabac_engine.lef
