# Top pins: the neighbour's buses on the south edge, control on the west, test on the east

# Places the pins in order along one edge, evenly over the span from low to high (um).
proc place_edge {names layer edge low high pitch offset} {
  set step [expr {max(2, int(($high - $low) / [llength $names] / $pitch)) * $pitch}]
  set at [expr {$offset + ceil(($low + ($high - $low - $step * ([llength $names] - 1)) / 2 - $offset) / $pitch) * $pitch}]
  foreach name $names {
    if {$edge eq "south"} {
      set location [list $at 0]
      set size {0.024 0.240}
    } else {
      set x [expr {$edge eq "west" ? 0 : [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]}]
      set location [list $x $at]
      set size {0.240 0.024}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set at [expr {$at + $step}]
  }
}

# Pin order
# The hand-off file gives every pin's edge, and the order along it: west to east on the
# south edge, south to north on the west and east edges.
set pin_order [file join [file dirname $::env(FLOW_DIR)] doc pin_order.txt]
set edges {south {} west {} east {}}
set file [open $pin_order]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[llength $line] != 2 || ![dict exists $edges [lindex $line 0]]} {
    error "top pins: $pin_order: line not understood: $line"
  }
  lassign $line edge name
  if {[$block findBTerm $name] eq "NULL"} {
    error "top pins: $pin_order names $name, which is no port"
  }
  dict lappend edges $edge $name
}
close $file

# South edge across the lanes, west and east edges within the hub band
place_edge [dict get $edges south] M5 south [expr {$margin + 1.0}] [expr {$margin + $core_width - 1.0}] 0.048 0.012
place_edge [dict get $edges west] M4 west [expr {$margin + 0.5}] [expr {$engine_y - 0.5}] 0.048 0.012
place_edge [dict get $edges east] M4 east [expr {$margin + 0.5}] [expr {$engine_y - 0.5}] 0.048 0.012

set placed [llength [concat {*}[dict values $edges]]]
if {$placed != [llength [$block getBTerms]] || $placed != [llength [lsort -unique [concat {*}[dict values $edges]]]]} {
  error "top pins: $placed pins in $pin_order, [llength [$block getBTerms]] ports"
}
