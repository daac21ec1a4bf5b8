# Views of the routed top for the chip, one corner a session, from its extracted wires

set clock_tree_built 1
source $::env(FLOW_DIR)/top/read_top.tcl
set_propagated_clock [all_clocks]
set role [dict get {SS slow TT typical FF fast} $corner]
read_spef [file rootname $::env(FLOW_DB)].spef
set views $::env(FLOW_OUT)/views

write_timing_model -library_name wanaka_cabac_$role $views/wanaka_cabac_$role.lib
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/wanaka_cabac.lef
}
