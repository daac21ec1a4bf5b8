# A level's Liberty view timed alone at its ports, under the arrivals and loads that the
# level's own session gave them

read_liberty $::env(HANDOFF_VIEW)
read_verilog $::env(HANDOFF_HARNESS)
link_design $::env(HANDOFF_TOP)_view_harness
set_cmd_units -time ps -capacitance fF
source [file join [file dirname [info script]] handoff_port_measure.tcl]

# Clocks, input arrivals and output loads from the level's table
set handle [open $::env(HANDOFF_PORT_TIMES)]
set rows [lmap line [split [read $handle] \n] {expr {$line eq "" ? [continue] : [split $line \t]}}]
close $handle
set clock_pins {}
set data_inputs {}
foreach row $rows {
  switch [lindex $row 0] {
    clock {
      lassign $row kind name period
      create_clock -name $name -period $period [get_ports $name]
      set_propagated_clock [get_clocks $name]
      lappend clock_pins [get_pins u_view/$name]
    }
    arrival {
      lassign $row kind name clock edge rise_min rise_max fall_min fall_max
      set options [list -clock $clock -add_delay]
      if {$edge eq "fall"} {
        lappend options -clock_fall
      }
      foreach {side transition time} [list -min -rise $rise_min -max -rise $rise_max -min -fall $fall_min -max -fall $fall_max] {
        if {$time ne "---"} {
          set_input_delay {*}$options $side $transition $time [get_ports $name]
        }
      }
      lappend data_inputs [get_ports $name]
    }
    load {
      lassign $row kind name load
      set_load $load [get_ports $name]
    }
    derate {
      eval [lindex $row 1]
    }
  }
}
write_port_times $::env(HANDOFF_VIEW_TIMES) [lsort -unique $data_inputs] [all_outputs] $clock_pins
