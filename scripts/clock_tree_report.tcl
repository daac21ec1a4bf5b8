# Clock arrival at the registers of every level, flat, for one mode and corner

source [file join [file dirname [info script]] flat_read.tcl]

# Arrival midway between early and late, as sign-off counts it, less the edge's time
proc arrival {pin edge clock} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  # A pin that the clock does not reach in this mode reads as infinite.
  if {abs($early) > 1e20 || abs($late) > 1e20} {
    return ""
  }
  set offset 0.0
  if {$edge eq "fall"} {
    set offset [expr {[get_property $clock period] / 2.0}]
  }
  expr {($early + $late) / 2.0 - $offset}
}

proc statistics {values} {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  list $count $low $mean $high
}

# A clock gate or divider drives a clock and is no sink of the tree.
proc drives_clock {instance} {
  foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

set clocked_pins [dict create]
set table [open $out/clock_arrival.tsv w]
puts $table "clock\tmode\tcorner\tgroup\tcount\tmin_ps\tmean_ps\tmax_ps"

foreach clock [all_clocks] {
  set name [get_name $clock]

  # Sinks by level: flops, and macros' clock pins apart
  set groups {}
  foreach edge {rise fall} {
    foreach pin [all_registers -clock_pins -edge_triggered -${edge}_clock $clock] {
      set instance [get_cells -of_objects $pin]
      set time [arrival $pin $edge $clock]
      if {$time eq ""} {
        continue
      }
      dict set clocked_pins [get_full_name $pin] 1
      if {[drives_clock $instance]} {
        continue
      }
      set group [level_of $pin $blocks]
      if {[string match fakeram* [get_property $instance ref_name]]} {
        append group " SRAM"
      }
      dict lappend groups $group $time
    }
  }
  if {![dict size $groups]} {
    puts "\nClock $name reaches no register in $mode"
    continue
  }

  # Arrival per level
  set top_mean ""
  if {[dict exists $groups $top]} {
    set top_mean [lindex [statistics [dict get $groups $top]] 2]
  }
  puts "\nClock $name, mode $mode, corner $corner: arrival at the register clock pins (ps)"
  puts [format "%-20s %7s %8s %8s %8s %8s %9s" group registers min mean max skew "mean-top"]
  foreach group [lsort [dict keys $groups]] {
    lassign [statistics [dict get $groups $group]] count low mean high
    set apart [expr {$top_mean eq "" ? "-" : [format %.1f [expr {$mean - $top_mean}]]}]
    puts [format "%-20s %7d %8.1f %8.1f %8.1f %8.1f %9s" $group $count $low $mean $high [expr {$high - $low}] $apart]
    puts $table [join [list $name $mode $corner $group $count [format %.2f $low] [format %.2f $mean] [format %.2f $high]] \t]
  }
  # Each block's registers within 10 ps of the top's at the slow corner
  if {$name eq "clk"} {
    foreach instance $blocks {
      if {![dict exists $groups $instance]} {
        puts "FAIL $name $mode: no register of $instance is reached by the clock"
      }
    }
  }
  if {$top_mean ne "" && $corner eq "SS"} {
    foreach group [lsort [dict keys $groups]] {
      if {$group eq $top || [string match "* SRAM" $group]} {
        continue
      }
      set apart [expr {[lindex [statistics [dict get $groups $group]] 2] - $top_mean}]
      set verdict [expr {abs($apart) <= 10.0 ? "PASS" : "FAIL"}]
      puts [format "%s %s %s: %s registers %.1f ps from the top's mean, within 10 ps required" \
        $verdict $name $mode $group $apart]
    }
  }

  set flops {}
  dict for {group values} $groups {
    if {![string match "* SRAM" $group]} {
      lappend flops {*}$values
    }
  }
  lassign [statistics $flops] count low mean high
  puts [format "%-20s %7d %8.1f %8.1f %8.1f %8.1f" "all flops" $count $low $mean $high [expr {$high - $low}]]

  # Each block's clock pin against the insertion delay behind it
  set entries {}
  foreach instance $blocks {
    if {![dict exists $groups $instance]} {
      continue
    }
    set port_pin [get_pins -quiet $instance/clk]
    if {$port_pin eq ""} {
      continue
    }
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port_pin]] {
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]
          && [string match $instance/* [get_full_name $pin]]} {
        set time [arrival $pin rise $clock]
        if {$time ne ""} {
          lappend loads $time
        }
      }
    }
    if {![llength $loads]} {
      continue
    }
    set entry [lindex [statistics $loads] 1]
    set mean [lindex [statistics [dict get $groups $instance]] 2]
    lappend entries [list $instance $entry [expr {$mean - $entry}]]
  }
  if {[llength $entries]} {
    set alone ""
    if {[info exists ::env(FLAT_BLOCK_INSERTION)] && [file exists $::env(FLAT_BLOCK_INSERTION)]} {
      set stream [open $::env(FLAT_BLOCK_INSERTION)]
      foreach line [split [read $stream] \n] {
        lassign [split $line \t] key_clock key_mode key_corner key_insertion
        # The engine alone is timed in func only, so every mode is compared with that.
        if {$key_clock eq $name && $key_corner eq $corner} {
          set alone $key_insertion
        }
      }
      close $stream
    }
    puts "\nClock $name at the block clock pins (ps): arrival at the first cell inside, and the mean insertion from there"
    puts [format "%-12s %10s %14s %15s %10s" instance "pin" "insertion flat" "insertion alone" difference]
    foreach entry $entries {
      lassign $entry instance pin_arrival insertion
      if {$alone eq ""} {
        puts [format "%-12s %10.1f %14.1f %15s %10s" $instance $pin_arrival $insertion - -]
      } else {
        puts [format "%-12s %10.1f %14.1f %15.1f %10.1f" $instance $pin_arrival $insertion $alone [expr {$insertion - $alone}]]
      }
    }
  }

  # A level run alone gives its own insertion for the top's report
  if {![llength $blocks]} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_name [lindex [get_property $clock sources] 0]]]] {
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
        set time [arrival $pin rise $clock]
        if {$time ne ""} {
          lappend loads $time
        }
      }
    }
    if {[llength $loads] && [dict exists $groups $top]} {
      set entry [lindex [statistics $loads] 1]
      set insertion [expr {$top_mean - $entry}]
      puts [format "\nClock %s: first cell at %.1f ps, mean insertion from there %.1f ps" $name $entry $insertion]
      set stream [open $out/insertion.tsv w]
      puts $stream [join [list $name $mode $corner [format %.2f $insertion]] \t]
      close $stream
    }
  }
}
close $table

# Registers that no clock reaches
# An unused spare flop has its clock pin on its group's tie and is left out (unused_spare). A used
# one is a register like any other, and fails here while its clock is still tied.
set registers {}
set spare_flops 0
foreach register [get_cells -hierarchical -quiet -filter "ref_name =~ *DF*"] {
  if {[unused_spare $register]} {
    incr spare_flops
  } else {
    lappend registers $register
  }
}
set unclocked {}
foreach register $registers {
  set pin [get_pins -quiet -of_objects $register -filter "name == CLK"]
  if {[llength $pin] != 1 || ![dict exists $clocked_pins [get_full_name $pin]]} {
    lappend unclocked [get_full_name $register]
  }
}
puts "\nregisters clocked in $mode: [expr {[llength $registers] - [llength $unclocked]}] of [llength $registers],\
  $spare_flops unused spare flops left out"
if {[llength $unclocked]} {
  puts "FAIL $mode: [llength $unclocked] registers reached by no clock, [lindex $unclocked 0] the first"
}
foreach name [lrange $unclocked 0 9] {
  puts "  unclocked: $name"
}
puts "\nclock report of $mode $corner written"
