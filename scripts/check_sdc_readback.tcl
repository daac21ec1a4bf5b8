# A written SDC read back onto the level's final netlist by itself, as the chip reads it

source [file join [file dirname [info script]] handoff_libraries.tcl]
read_kit_libraries SS
foreach library $::env(CHECK_MACRO_LIBS) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# Commands of the SDC standard alone, so that the file needs no procedure of the project's
set standard {
  current_design set_units create_clock create_generated_clock set_clock_groups set_clock_latency
  set_clock_transition set_clock_uncertainty set_propagated_clock set_clock_sense set_sense
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_case_analysis set_disable_timing set_timing_derate set_load set_driving_cell set_drive
  set_input_transition set_max_transition set_max_capacitance set_max_fanout set_fanout_load
  set_port_fanout_number set_operating_conditions set_wire_load_model set_wire_load_mode
  set_ideal_network set_min_pulse_width set_data_check set_clock_gating_check set_logic_zero
  set_logic_one set_logic_dc group_path set_max_time_borrow
}
set handle [open $::env(CHECK_SDC)]
set command ""
set others {}
foreach line [split [read $handle] \n] {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  set name [lindex [regexp -inline {^\s*([^\s#]\S*)} $command] 1]
  if {$name ne "" && $name ni $standard} {
    lappend others $name
  }
  set command ""
}
close $handle
if {[llength $others]} {
  puts "[llength $others] commands outside the SDC standard: [join [lsort -unique $others] {, }]"
}

# Any message of the reader counts, since a plain SDC names only objects of the netlist.
sta::redirect_string_begin
set failed [catch {read_sdc $::env(CHECK_SDC)} error]
set messages [lmap line [split [sta::redirect_string_end] \n] {expr {[string trim $line] eq "" ? [continue] : $line}}]
if {$failed} {
  lappend messages "Error: $error"
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
puts "[file tail $::env(CHECK_SDC)]: clocks [join $clocks {, }], [llength $messages] messages"
foreach message [lrange $messages 0 19] {
  puts "  $message"
}
if {[llength $messages] || [llength $others] || ![llength $clocks]} {
  puts "FAIL sdc $::env(CHECK_SDC)"
  exit 1
}
puts "PASS sdc $::env(CHECK_SDC)"
