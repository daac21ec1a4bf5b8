# Worst setup and hold paths through the cells that a metal-only change used, flat, in one mode
# and corner (make changed-paths)

source [file join [file dirname [info script]] flat_read.tcl]

set handle [open $::env(CHANGED_CELLS)]
set names {}
foreach line [split [read $handle] "\n"] {
  if {$line ne "" && ![string match #* $line]} {
    lappend names [lindex [split $line "\t"] 0]
  }
}
close $handle
set cells [get_cells -quiet $names]
if {[llength $cells] != [llength $names]} {
  error "changed_paths: [llength $names] cells listed, [llength $cells] found in the netlist"
}
set outputs [get_pins -of_objects $cells -filter "direction == output"]
puts "changed cells: [llength $cells], outputs [llength $outputs]"

set result [open $::env(FLAT_OUT)/changed_paths.txt w]
foreach side {max min} {
  set paths [find_timing_paths -through $outputs -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "changed_paths: no $side path through the changed cells"
  }
  set path [lindex $paths 0]
  set line [format "%s %s %s: %s ps from %s to %s" $::env(FLAT_MODE) $::env(FLAT_CORNER) \
    [expr {$side eq "max" ? "setup" : "hold"}] [format %.1f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $line
  puts $result $line
  report_checks -through $outputs -path_delay $side -format full_clock_expanded
}
close $result
