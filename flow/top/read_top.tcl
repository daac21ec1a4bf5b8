# Top level with the engine's timing views, one view for each corner of the session

# The shared reading step gives every corner the same macro views, which suits the SRAMs'
# single view but would time the engines at the fast corner by their slow view. Their views
# are therefore read here, each with its own corner.
set ::env(FLOW_MACRO_LIBS) {}
source $::env(FLOW_DIR)/read_design.tcl

foreach scene $corners {
  set role [dict get {SS slow TT typical FF fast} $scene]
  set view $::env(FLOW_ENGINE_VIEWS)/cabac_engine_$role.lib
  if {[llength $corners] > 1} {
    read_liberty -corner $scene $view
  } else {
    read_liberty $view
  }
}

# The constraints are read again now that the engines are timed.
read_sdc $::env(FLOW_SDC)

# The layout steps leave scan_en and test_mode free, so that repair sees the slew of the
# scan enable tree and the hold of the shift paths. Sign-off's modes hold them by case
# analysis.
unset_case_analysis [get_ports {scan_en test_mode}]
