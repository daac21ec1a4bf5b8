# Bump map: three rows of four on a 50 um grid, one column over each lane
# The south row sits on the middle of the hub band, which puts the north row over the
# coefficient buffers, the largest load of the switched lanes.

set bump_pitch 50.0
set pad_size 16.0
set bump_rows {
  {VSS VDD_SW VSS VDD_SW}
  {VDD VSS VDD VSS}
  {VSS VDD VSS VDD}
}
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set south_y [expr {($margin + $engine_y) / 2.0}]

set table [open $out/bumps.tsv w]
puts $table "net\tx_um\ty_um\tpad_um"
set row 0
foreach nets $bump_rows {
  set y [expr {$south_y + (2 - $row) * $bump_pitch}]
  set column 0
  foreach net $nets {
    set x [expr {$centre_x + ($column - 1.5) * $bump_pitch}]
    puts $table [format "%s\t%.3f\t%.3f\t%.1f" $net $x $y $pad_size]
    incr column
  }
  incr row
}
close $table
