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

# Register clock arrival for the top's tree
# The view's clock tree path is the latest register's arrival, and the top's tree builder
# balances the engine's clock pin by it, which clocks the engine's registers early on the
# whole. The mean and the extremes go beside the view, without derates as in the view, so
# that the top's tree can be built to the mean.
if {$routed} {
  set_timing_derate -early 1.0 -cell_delay
  set_timing_derate -late 1.0 -cell_delay
  set_timing_derate -early 1.0 -net_delay
  set_timing_derate -late 1.0 -net_delay
  with_output_to_variable latency {report_clock_latency -clock clk}
  if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $latency -> earliest latest]} {
    error "abstract: no clock latency in\n$latency"
  }
  set handle [open $views/cabac_engine_$role.arrival w]
  puts $handle [format "mean %.2f\nearliest %.2f\nlatest %.2f" [mean_clock_arrival clk $corner] $earliest $latest]
  close $handle
}
