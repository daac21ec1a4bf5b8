# Early engine views for the top's floorplan, from the placed partition, one corner a session

source $::env(FLOW_DIR)/read_design.tcl
set views $::env(FLOW_OUT)/early
set role [dict get {SS slow TT typical FF fast} $corner]

estimate_parasitics -placement
write_timing_model -library_name cabac_engine_$role $views/cabac_engine_$role.lib
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/cabac_engine.lef
}
