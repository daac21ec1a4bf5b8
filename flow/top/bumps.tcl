# Bump map: the whole die on a 50 um grid
# The north row alternates VDD_SW and VSS and the rows below it VDD and VSS, each net
# alternating along a row and from row to row. The south row sits on the middle of the hub
# band and the rows step north while a whole pad fits on the die, which puts the north row
# over the coefficient buffers, the largest load of the switched lanes.

set bump_pitch 50.0
set pad_size 16.0
set half_pad [expr {$pad_size / 2}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Rows, south to north
set south_y [expr {($margin + $engine_y) / 2.0}]
set row_count [expr {int(floor(($die_height - $half_pad - $south_y) / $bump_pitch)) + 1}]
set north_row [expr {$row_count - 1}]

# Switched lanes, west to east, found by the net on their VDD pin
set switched {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[[$inst findITerm VDD] getNet] getName] eq "VDD_SW"} {
    set box [$inst getBBox]
    lappend switched [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set switched [lsort -real -index 0 $switched]
if {[llength $switched] != 2} {
  error "bumps: [llength $switched] lanes on VDD_SW, two expected"
}
lassign $switched west_lane east_lane

# Net of a bump: the north row's VDD_SW columns carry a supply in every row whose distance
# from the north row is even, and ground in the others.
proc bump_net {row column north_row} {
  if {($north_row - $row + $column) % 2} {
    return VSS
  }
  expr {$row == $north_row ? "VDD_SW" : "VDD"}
}

# Columns west of x and the count and first x of the columns that fit on the die
proc bump_columns {x pitch half width} {
  set west [expr {int(floor(($x - $half) / $pitch))}]
  list $west [expr {$west + int(floor(($width - $half - $x) / $pitch)) + 1}] [expr {$x - $west * $pitch}]
}

# Columns
# VDD_SW bumps stand twice the pitch apart in the north row. The west switched lane takes
# one of them, and the east lane the one a whole number of double pitches further east.
# Over the x range that keeps both pads inside their lanes, the positions that fit the most
# columns on the die are kept, and the middle of the longest run of them is taken, so that
# both pads keep the most room to their lane edges.
set grid [expr {10.0 / $dbu}]
set best {}
for {set steps 1} {$steps * 2 * $bump_pitch <= $die_width} {incr steps} {
  set shift [expr {$steps * 2 * $bump_pitch}]
  set low [expr {max([lindex $west_lane 0], [lindex $east_lane 0] - $shift) + $half_pad}]
  set high [expr {min([lindex $west_lane 1], [lindex $east_lane 1] - $shift) - $half_pad}]
  set run {}
  for {set x $low} {$x <= $high} {set x [expr {$x + $grid}]} {
    set count [lindex [bump_columns $x $bump_pitch $half_pad $die_width] 1]
    if {[llength $run] && [lindex $run 0] == $count} {
      lset run 2 $x
    } else {
      set run [list $count $x $x]
    }
    if {![llength $best] || [lindex $run 0] > [lindex $best 0]
        || ([lindex $run 0] == [lindex $best 0] && [lindex $run 2] - [lindex $run 1] > [lindex $best 2] - [lindex $best 1])} {
      set best $run
    }
  }
}
if {![llength $best]} {
  error "bumps: no column of the 50 um grid puts a VDD_SW bump over both switched lanes"
}
set switched_x [expr {round(([lindex $best 1] + [lindex $best 2]) / 2 * $dbu) / double($dbu)}]
lassign [bump_columns $switched_x $bump_pitch $half_pad $die_width] west_columns column_count first_x

# Bump map, kept as {net x y} for the power grid
set bump_map {}
set table [open $out/bumps.tsv w]
puts $table "net\tx_um\ty_um\tpad_um"
for {set row $north_row} {$row >= 0} {incr row -1} {
  set y [expr {$south_y + $row * $bump_pitch}]
  for {set column 0} {$column < $column_count} {incr column} {
    set net [bump_net $row [expr {$column - $west_columns}] $north_row]
    set x [expr {$first_x + $column * $bump_pitch}]
    lappend bump_map [list $net $x $y]
    puts $table [format "%s\t%.3f\t%.3f\t%.1f" $net $x $y $pad_size]
  }
}
close $table
puts [format "bumps: %d rows of %d, columns from %.3f um, rows from %.3f um" \
  $row_count $column_count $first_x $south_y]
