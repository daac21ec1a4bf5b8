# Path exceptions of the top's views session, and the port timing with and without each

set clock_tree_built 1
source $::env(FLOW_DIR)/top/read_top.tcl
set_propagated_clock [all_clocks]
read_spef [file rootname $::env(FLOW_DB)].spef
source [file join [file dirname [info script]] handoff_port_measure.tcl]

# Exceptions as write_sdc resolves them, one command a line
set written [file rootname $::env(HANDOFF_EXCEPTIONS)].sdc
write_sdc -digits 6 $written
set handle [open $written]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set exceptions {}
foreach line [split $text \n] {
  set line [regsub -all {\s+} [string trim $line] " "]
  if {[regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path) } $line]} {
    lappend exceptions $line
  }
}

proc clock_min_periods {} {
  sta::redirect_string_begin
  report_clock_min_period
  set text [sta::redirect_string_end]
  set periods {}
  foreach {all clock period} [regexp -all -inline {(\S+) period_min = (\S+)} $text] {
    dict set periods $clock $period
  }
  return $periods
}

proc required_times {ports} {
  set times {}
  foreach port $ports {
    dict set times $port [edge_times report_required [get_ports $port]]
  }
  return $times
}

# Options of one exception command, with its object lists found in this session, and the
# sides of the paths that it touches
proc exception_options {line} {
  regexp {^(\S+) (.*)$} $line -> command rest
  set words [eval "list $rest"]
  set path_options {}
  set sides {max min}
  for {set at 0} {$at < [llength $words]} {incr at} {
    set word [lindex $words $at]
    switch -- $word {
      -from - -to - -through - -rise_from - -fall_from - -rise_to - -fall_to - -rise_through - -fall_through {
        lappend path_options $word [lindex $words [incr at]]
      }
      -setup {
        set sides max
      }
      -hold {
        set sides min
      }
    }
  }
  if {$command eq "set_max_delay"} {
    set sides max
  } elseif {$command eq "set_min_delay"} {
    set sides min
  }
  set side_options [expr {$sides eq "max" ? "-setup" : $sides eq "min" ? "-hold" : ""}]
  list $command $path_options $sides $side_options
}

# Least clock periods with and without each exception, under the constraints' own clock
# uncertainty, as the views count it in their minimum_period
set period_rows {}
set index 0
foreach line $exceptions {
  incr index
  lassign [exception_options $line] command path_options sides side_options
  set periods_with [clock_min_periods]
  unset_path_exceptions {*}$side_options {*}$path_options
  set periods_without [clock_min_periods]
  eval $line
  dict for {clock period} $periods_with {
    set other [expr {[dict exists $periods_without $clock] ? [dict get $periods_without $clock] : "---"}]
    lappend period_rows [list min_period $index $clock $period $other]
  }
}

# The views leave clock uncertainty to the chip's own clocks, so the port times go without it.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

set out [open $::env(HANDOFF_EXCEPTIONS) w]
set index 0
foreach line $exceptions {
  incr index

  lassign [exception_options $line] command path_options sides side_options
  puts $out [join [list exception $index $command $sides $line] \t]

  # Paths under it, found with the exception taken back, since false paths are not searched:
  # port starts, port ends and internal ends. Required times at the input ports without it,
  # then with it set again.
  unset_path_exceptions {*}$side_options {*}$path_options
  set inputs {}
  set outputs {}
  set internal {}
  foreach side $sides {
    foreach end [find_timing_paths {*}$path_options -path_delay $side -unconstrained \
                   -endpoint_path_count 1 -group_path_count 1000000] {
      set start [get_full_name [get_property $end startpoint]]
      set finish [get_full_name [get_property $end endpoint]]
      if {[get_ports -quiet $start] ne "" && [get_pins -quiet $start] eq ""} {
        lappend inputs $start
      }
      if {[get_ports -quiet $finish] ne "" && [get_pins -quiet $finish] eq ""} {
        lappend outputs $finish
      } else {
        lappend internal $finish
      }
    }
  }
  set inputs [lsort -unique $inputs]
  set outputs [lsort -unique $outputs]
  set internal [lsort -unique $internal]
  set without [required_times $inputs]
  eval $line
  set with [required_times $inputs]

  puts $out [join [list paths $index [llength $inputs] [llength $outputs] [llength $internal]] \t]
  foreach port $outputs {
    puts $out [join [list output $index $port] \t]
  }
  foreach port $inputs {
    foreach {state times} [list with [dict get $with $port] without [dict get $without $port]] {
      if {![llength $times]} {
        puts $out [join [list input $index $port $state - - --- --- --- ---] \t]
      }
      foreach edge_time $times {
        puts $out [join [list input $index $port $state {*}$edge_time] \t]
      }
    }
  }
}
foreach row $period_rows {
  puts $out [join $row \t]
}
close $out
puts "handoff: [llength $exceptions] path exceptions measured"
