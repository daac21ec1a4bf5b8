# Engine views for the top, one corner a session: early ones from the placed partition, final
# ones from the routed partition with its extracted wires

set routed [info exists ::env(FLOW_ROUTED)]
if {$routed} {
  set clock_tree_built 1
}
source $::env(FLOW_DIR)/read_design.tcl
set role [dict get {SS slow TT typical FF fast} $corner]

if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef [file rootname $::env(FLOW_DB)].spef
  set views $::env(FLOW_OUT)/views
} else {
  estimate_parasitics -placement
  set views $::env(FLOW_OUT)/early
}

write_timing_model -library_name cabac_engine_$role $views/cabac_engine_$role.lib
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/cabac_engine.lef
}
