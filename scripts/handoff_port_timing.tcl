# The top's own timing at its ports, in the session that the views step builds for one corner

set clock_tree_built 1
source $::env(FLOW_DIR)/top/read_top.tcl
set_propagated_clock [all_clocks]
read_spef [file rootname $::env(FLOW_DB)].spef

# The views leave clock uncertainty to the chip's own clocks, so it is taken out here as well.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

source [file join [file dirname [info script]] handoff_port_measure.tcl]
set clock_ports [get_ports [lmap clock [all_clocks] {get_name $clock}]]
set data_inputs [lmap port [all_inputs] {expr {$port in $clock_ports ? [continue] : $port}}]
write_port_times $::env(HANDOFF_PORT_TIMES) $data_inputs [all_outputs] [all_registers -clock_pins]

# The design-wide derates go with the table, since the chip applies its own to the view's
# delay arcs as it does to its cells.
set constraints [file rootname $::env(HANDOFF_PORT_TIMES)].sdc
write_sdc -digits 6 $constraints
set handle [open $constraints]
set table [open $::env(HANDOFF_PORT_TIMES) a]
foreach line [split [read $handle] \n] {
  if {[string match "set_timing_derate *" $line] && ![string match {*\[get_*} $line]} {
    puts $table "derate\t$line"
  }
}
close $handle
close $table
