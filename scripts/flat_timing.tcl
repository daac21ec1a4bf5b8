# Flat timing of one mode and corner across the levels

source [file join [file dirname [info script]] flat_read.tcl]

# Annotation
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "flat_timing: cannot read report_parasitic_annotation"
}
puts "unannotated drivers: $unannotated"
if {!$top_annotated} {
  puts "note: the top's nets carry no parasitics (no extraction of the top was given)"
}
if {[llength $blocks] && !$blocks_annotated} {
  puts "note: the blocks' nets carry no parasitics (no extraction of the block was given)"
}

# Coverage: every register has a timed check, setup or hold, at its data or scan input, so
# that no register goes untimed behind a clock that the constraints stop. The first stages of
# the synchronizers are excused: their input is a constant (the reset synchronizers) or an
# asynchronous signal, and the crossing check of sign-off judges them.
# An unused spare flop has its clock on a constant, so it has no timed check and is left out
# (unused_spare). A used one counts, and goes untimed here while its clock is still tied.
set registers {}
set spare_flops 0
foreach register [get_cells -hierarchical -quiet -filter "ref_name =~ *DF*"] {
  if {[unused_spare $register]} {
    incr spare_flops
  } else {
    lappend registers $register
  }
}
if {![llength $registers]} {
  error "flat_timing: no registers found"
}
set register_inputs [get_pins -quiet -of_objects $registers -filter "direction == input && (name == D || name == SI)"]
set timed_registers [dict create]
foreach side {min max} {
  foreach path_end [find_timing_paths -to $register_inputs -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    dict set timed_registers [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]] 1
  }
}
set untimed {}
set excused 0
foreach register $registers {
  set name [get_full_name $register]
  if {[dict exists $timed_registers $name]} {
    continue
  }
  if {[string match {*_sync.first_stage*} $name]} {
    incr excused
  } else {
    lappend untimed $name
  }
}
puts "registers timed: [expr {[llength $registers] - [llength $untimed] - $excused}] of [llength $registers],\
  $excused synchronizer first stages excused, [llength $untimed] untimed, $spare_flops unused spare flops left out"
foreach name [lrange $untimed 0 9] {
  puts "  untimed: $name"
}

# Totals
set results {}
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set failing 0
  if {$worst < 0} {
    set failing [llength [find_timing_paths -path_delay $side -group_path_count 1000000 -slack_max -0.001]]
  }
  dict set results $check [list [ps $worst] [ps $total] $failing]
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $out/$check.rpt
}

# Paths across the block boundaries
set crossings {}
file delete $out/crossings.rpt
foreach instance $blocks {
  foreach {direction label} {input into output "out of"} {
    set pins [get_pins -filter "direction == $direction" $instance/*]
    foreach {side check} {max setup min hold} {
      set worst ""
      set start ""
      set end ""
      foreach path_end [find_timing_paths -through $pins -path_delay $side -group_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set start [get_full_name [get_property $path_end startpoint]]
          set end [get_full_name [get_property $path_end endpoint]]
        }
      }
      set failing 0
      if {$worst ne "" && $worst < 0} {
        set failing [llength [find_timing_paths -through $pins -path_delay $side -group_path_count 1000000 -slack_max -0.001]]
      }
      dict set crossings "$label $instance" $check [list $worst $failing $start $end]
    }
    report_checks -through $pins -path_delay min_max -group_path_count 1 -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1 >> $out/crossings.rpt
  }
}

# Worst paths of the whole design, by level
foreach {side check} {max setup min hold} {
  puts "\nWorst $check paths ($mode, $corner)"
  puts [format "%10s  %-12s %-12s %s" "slack ps" "from" "to" "endpoint"]
  set rows {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 10] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    lappend rows [list [get_property $path_end slack] [level_of $start $blocks] [level_of $end $blocks] [get_full_name $end]]
  }
  foreach row [lrange [lsort -real -index 0 $rows] 0 9] {
    puts [format "%10.1f  %-12s %-12s %s" {*}$row]
  }
}

# Boundary table
if {[llength $blocks]} {
  puts "\nPaths across the block boundaries ($mode, $corner)"
  puts [format "%-18s %10s %6s %10s %6s  %s" crossing "setup ps" failing "hold ps" failing "worst setup endpoint"]
  dict for {crossing checks} $crossings {
    lassign [dict get $checks setup] setup_worst setup_failing setup_start setup_end
    lassign [dict get $checks hold] hold_worst hold_failing
    if {$setup_worst eq ""} {
      puts [format "%-18s %10s" $crossing "no path"]
      continue
    }
    puts [format "%-18s %10.1f %6d %10.1f %6d  %s" $crossing $setup_worst $setup_failing $hold_worst $hold_failing $setup_end]
  }
}

# Verdict of the mode and corner
# Clock gate enables
# The worst setup and hold at the enable of every clock gate, the RTL's and the inferred
# register gates alike. A gate's enable must settle before the clock reaches the gate, which
# is earlier than at its registers, so these are the paths that gating costs.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
set enables [get_pins -quiet -of_objects $gates -filter "direction == input && name == ENA"]
puts "\nClock gate enables ($mode, $corner): [llength $gates] gates"
set gating [open $out/gating.txt w]
foreach {side check} {max setup min hold} {
  set paths [find_timing_paths -to $enables -path_delay $side -group_path_count 1]
  if {[llength $gates] && ![llength $paths]} {
    error "flat_timing: no $check path to the enables of [llength $gates] clock gates"
  }
  foreach path_end $paths {
    set line [format "%s %s %s clock gate enable %s %.1f ps at %s" $mode $corner [llength $gates] $check \
      [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
    puts $line
    puts $gating $line
  }
}
close $gating

lassign [dict get $results setup] setup_worst setup_total setup_failing
lassign [dict get $results hold] hold_worst hold_total hold_failing
set verdict PASS
if {$setup_worst < 0 || $hold_worst < 0 || [llength $untimed]} {
  set verdict FAIL
}
set line [format "%s %s %s setup %s ps (TNS %s, %d failing) hold %s ps (TNS %s, %d failing)" \
  $verdict $mode $corner $setup_worst $setup_total $setup_failing $hold_worst $hold_total $hold_failing]
if {[llength $untimed]} {
  append line ", [llength $untimed] of [llength $registers] registers untimed"
}
if {!$top_annotated} {
  append line ", top unannotated"
}
if {[llength $blocks] && !$blocks_annotated} {
  append line ", blocks unannotated"
}
puts "\n$line"
set result [open $out/result.txt w]
puts $result $line
close $result
