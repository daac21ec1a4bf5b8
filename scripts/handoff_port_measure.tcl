# Port timing of one session as a table, shared by the top's own session and its view's

if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  error "handoff: the session's time unit is not 1 ps"
}

# {clock edge rise_min rise_max fall_min fall_max} for each clock edge that report_arrival or
# report_required prints at a pin, "---" standing where there is no time
proc edge_times {command pin} {
  sta::redirect_string_begin
  $command -digits 3 $pin
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock edge \
          rise_min rise_max fall_min fall_max]} {
      lappend found [list $clock [expr {$edge eq "^" ? "rise" : "fall"}] $rise_min $rise_max $fall_min $fall_max]
    }
  }
  return $found
}

# Latest (max) and earliest (min) arrival at each output over the paths from the start pins,
# by the output's edge, kept for each start port where by_start is set
proc output_arrivals {starts outputs by_start} {
  set found {}
  foreach side {max min} {
    foreach edge {rise fall} {
      set ends [find_timing_paths -from $starts -${edge}_to $outputs -path_delay $side -unconstrained \
        -endpoint_path_count 1000 -group_path_count 1000000]
      foreach end $ends {
        set port [get_full_name [get_property $end endpoint]]
        set start [expr {$by_start ? [get_full_name [get_property $end startpoint]] : "registers"}]
        set time [sta::time_sta_ui [$end data_arrival_time]]
        set key [list $start $port $side $edge]
        if {![dict exists $found $key]
            || ($side eq "max" && $time > [dict get $found $key])
            || ($side eq "min" && $time < [dict get $found $key])} {
          dict set found $key $time
        }
      }
    }
  }
  return $found
}

# The table: clocks, arrival and required times at the inputs, the outputs' loads in fF, and
# arrival at the outputs from the registers and from the inputs through logic
proc write_port_times {file data_inputs outputs register_starts} {
  set out [open $file w]
  foreach clock [all_clocks] {
    if {[llength [get_property $clock sources]] != 1 || [get_full_name [get_property $clock sources]] ne [get_name $clock]} {
      error "handoff: clock [get_name $clock] is not named after its one port"
    }
    puts $out [join [list clock [get_name $clock] [get_property $clock period]] \t]
  }
  foreach port [concat [all_inputs] [all_outputs]] {
    puts $out [join [list port [get_full_name $port] [get_property $port direction]] \t]
  }
  foreach port $data_inputs {
    foreach {kind command} {arrival report_arrival required report_required} {
      foreach times [edge_times $command $port] {
        puts $out [join [list $kind [get_full_name $port] {*}$times] \t]
      }
    }
  }
  foreach port $outputs {
    set load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
    puts $out [join [list load [get_full_name $port] [format %.4f $load]] \t]
  }
  foreach {kind starts by_start} [list clock_to_output $register_starts 0 through $data_inputs 1] {
    dict for {key time} [output_arrivals $starts $outputs $by_start] {
      puts $out [join [list $kind {*}$key [format %.3f $time]] \t]
    }
  }
  close $out
}
