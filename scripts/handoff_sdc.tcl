# One mode's constraints of a level, resolved on its final layout and written as plain SDC

set corners $::env(FLOW_CORNERS)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_SDC)

read_db $::env(FLOW_DB)

# Libraries of every corner. At the top the engines are timed by their own views of each corner.
source [file join [file dirname [info script]] handoff_libraries.tcl]
define_corners {*}$corners
foreach corner $corners {
  read_kit_libraries $corner -corner $corner
  if {[info exists ::env(FLOW_ENGINE_VIEWS)]} {
    set macros $::env(FLOW_ENGINE_VIEWS)/cabac_engine_[dict get {SS slow TT typical FF fast} $corner].lib
  } else {
    set macros $::env(FLOW_MACRO_LIBS)
  }
  foreach library $macros {
    read_liberty -corner $corner $library
  }
}

# The extraction goes first, so that the port budgets take the clock arrival of the routed tree.
read_spef [file rootname $::env(FLOW_DB)].spef
set SIGNOFF_MODE $mode
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# write_sdc writes in the session's units, which the file then names.
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6 || abs([sta::capacitance_sta_ui 1e-15] - 1.0) > 1e-6} {
  error "handoff: the session's units are not ps and fF"
}
write_sdc -digits 6 $out.written
set handle [open $out.written]
set text [read $handle]
close $handle
file delete $out.written
set handle [open $out w]
puts $handle "# [file tail $::env(FLOW_SDC)] in mode $mode, resolved by write_sdc in scripts/handoff_sdc.tcl\
  (make handoff) on [file tail $::env(FLOW_DB)] and its extraction at corners [join $corners {, }]"
puts $handle "set_units -time ps -capacitance fF"
puts -nonewline $handle $text
close $handle
