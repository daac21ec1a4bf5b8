# Spare-cell groups for metal-only changes, placed and fixed before global placement
#
# A group is a fixed set of cells placed together, every instance named spare_gNN_*, so that
# a later change can name them in its frozen-layer exceptions. Each group can make a small
# register change on its own: two of the design's scan flops, one clock gate and a dozen gates
# of the functions that the released netlists use most (run record "Spare cells, first
# placement"), all in the design's main Vt. Each group has its own tie-low cell, and every
# input of every spare, the flops' clocks included, is tied through it, so that a change that
# takes one cell cuts only that cell's ties. Outputs are left open and no spare joins a chain.
#
# Groups sit on a regular grid over the level's standard-cell area, clear of the SRAM halos,
# their hold-buffer room and the core edges where the pins are, at a pitch that puts every
# site of the level within 20 um (Manhattan) of a group's centre. Placement, the clock tree
# and repair then close timing around them.
#
# At the top, every group also carries a clock tap for each clock: a clock gate whose clock
# pin is a sink of that clock's tree and whose enables sit on the group's tie, so that the
# tree ends in a leaf net beside every group. The hub's reg_clk registers all sit at the west
# end of the band, and its clk registers stop short of the east end, so without taps most
# groups would have no leaf of reg_clk, and the east ones none of clk, within reach. A tap's
# gated output is open and never toggles. The taps are not spares (named clktap_gNN_CLOCK).

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]

# The mix, by instance suffix and cell
set spare_mix {
  dff0 SDFHx1_ASAP7_75t_R
  dff1 SDFHx1_ASAP7_75t_R
  icg ICGx1_ASAP7_75t_R
  inv0 INVx1_ASAP7_75t_R
  inv1 INVx1_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  and2 AND2x2_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  ao21 AO21x1_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
  ao32 AO32x1_ASAP7_75t_R
  xor2 XOR2x1_ASAP7_75t_R
  buf BUFx4_ASAP7_75t_R
}
set tie_cell TIELOx1_ASAP7_75t_R
set tap_cell ICGx1_ASAP7_75t_R

# Grid of each level, in um from the core's lower left corner: pitch and first point in x and
# y, and the clocks that get a tap in every group. The engine's grid of 15 by 20 um keeps 27
# points clear of the SRAMs and leaves no site farther than 18.7 um from a centre; the top's
# single row of 16 groups across the band leaves none farther than 18.8 um. Fifteen would
# leave 19.1 um, too little room for a group that a tap column widens.
set band_top 0
if {$level eq "wanaka_cabac"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set band_top [expr {[[$inst getBBox] yMin]}]
      break
    }
  }
}
set core [$block getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
if {$level eq "cabac_engine"} {
  set grid [list 15.0 20.0 7.5 3.33]
  # A derivative with another engine core gives its own grid, derived under the same rule
  # (FLOW_SPARE_GRID: pitch and first point in x and y); unset for the released parts.
  if {[info exists ::env(FLOW_SPARE_GRID)] && $::env(FLOW_SPARE_GRID) ne ""} {
    set grid $::env(FLOW_SPARE_GRID)
  }
  set tap_clocks {}
} elseif {$level eq "wanaka_cabac"} {
  set band_height [expr {($band_top - [$core yMin]) / double($dbu)}]
  set pitch [expr {$core_width / 16}]
  set grid [list $pitch [expr {2 * $band_height}] [expr {$pitch / 2}] [expr {$band_height / 2}]]
  set tap_clocks {clk reg_clk}
} else {
  error "spares: no grid for $level"
}
lassign $grid pitch_x pitch_y first_x first_y

# Keep-out: a grid point is dropped within 3.5 um of an SRAM, or 6.5 um on its pin edge,
# where the halo and the 3 um hold-buffer room lie, and within 3 um of the core's edges. A
# group of about 4 um around a kept point reaches at most to the edge of that room.
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $level eq "cabac_engine"} {
    set box [$inst getBBox]
    lappend keep_out [list \
      [expr {[$box xMin] / double($dbu) - 6.5}] [expr {[$box yMin] / double($dbu) - 3.5}] \
      [expr {[$box xMax] / double($dbu) + 3.5}] [expr {[$box yMax] / double($dbu) + 3.5}]]
  }
}
set edge 3.0
set x_low [expr {[$core xMin] / double($dbu)}]
set y_low [expr {[$core yMin] / double($dbu)}]
set x_high [expr {$x_low + $core_width}]
set y_high [expr {$level eq "wanaka_cabac" ? $band_top / double($dbu) : $y_low + $core_height}]

set points {}
for {set y [expr {$y_low + $first_y}]} {$y < $y_high} {set y [expr {$y + $pitch_y}]} {
  for {set x [expr {$x_low + $first_x}]} {$x < $x_high} {set x [expr {$x + $pitch_x}]} {
    if {$x < $x_low + $edge || $x > $x_high - $edge || $y < $y_low + $edge || $y > $y_high - $edge} {
      continue
    }
    set clear 1
    foreach box $keep_out {
      lassign $box a b c d
      if {$x >= $a && $x <= $c && $y >= $b && $y <= $d} {
        set clear 0
      }
    }
    if {$clear} {
      lappend points [list $x $y]
    }
  }
}
if {![llength $points]} {
  error "spares: no grid point in $level"
}

# Fixed cells already in the rows: taps, end caps and macros
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc spare_clear {x1 y1 x2 y2} {
  foreach box $::occupied {
    lassign $box a b c d
    if {$x1 < $c && $a < $x2 && $y1 < $d && $b < $y2} {
      return 0
    }
  }
  return 1
}

# The row that holds a point, and the row above it
proc spare_row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return NULL
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
proc spare_make {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  [$inst findITerm VDD] connect $::vdd
  [$inst findITerm VSS] connect $::vss
  return $inst
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set group 0
set report {}
foreach point $points {
  lassign $point x y
  set name [format spare_g%02d $group]

  # Cells, widest first, dealt into two rows so that the rows come out about equal
  set cells {}
  foreach {suffix master} $spare_mix {
    lappend cells [list ${name}_$suffix $master]
  }
  lappend cells [list ${name}_tie $tie_cell]
  foreach clock $tap_clocks {
    lappend cells [list [format clktap_g%02d_%s $group $clock] $tap_cell]
  }
  set sized {}
  foreach cell $cells {
    lappend sized [list {*}$cell [[$db findMaster [lindex $cell 1]] getWidth]]
  }
  set rows {{} {}}
  set widths {0 0}
  foreach cell [lsort -integer -decreasing -index 2 $sized] {
    set side [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    lset rows $side [list {*}[lindex $rows $side] $cell]
    lset widths $side [expr {[lindex $widths $side] + [lindex $cell 2]}]
  }
  set span [expr {max([lindex $widths 0], [lindex $widths 1])}]

  # The two rows whose common edge lies nearest the point
  set y_dbu [expr {round($y * $dbu)}]
  set lower [spare_row_at [expr {round($x * $dbu)}] [expr {$y_dbu - $row_height / 2}]]
  if {$lower eq "NULL"} {
    error "spares: $name at ($x, $y) has no row"
  }
  set lower_y [[$lower getBBox] yMin]
  set upper [spare_row_at [expr {round($x * $dbu)}] [expr {$lower_y + $row_height + $row_height / 2}]]
  if {$upper eq "NULL"} {
    error "spares: $name at ($x, $y) has no row above its first"
  }
  set origin_x [lindex [$lower getOrigin] 0]
  set start [expr {$origin_x + round((round($x * $dbu) - $span / 2 - $origin_x) / double($site_width)) * $site_width}]

  # Place, fix and tie
  # Each row is filled from the centred start. A cell that would cover a tap or another fixed
  # cell steps past it, so that a tap column widens the group by a tap rather than pushing the
  # whole group off its grid point.
  set tie_net [odb::dbNet_create $block ${name}_tielo]
  set members {}
  set left ""
  set right ""
  foreach row [list $lower $upper] cells_of_row $rows {
    set cursor $start
    set row_y [[$row getBBox] yMin]
    foreach cell $cells_of_row {
      lassign $cell instance master
      set width [[$db findMaster $master] getWidth]
      set steps 0
      while {![spare_clear $cursor $row_y [expr {$cursor + $width}] [expr {$row_y + $row_height}]]} {
        set cursor [expr {$cursor + $site_width}]
        if {[incr steps] > 200} {
          error "spares: no room for $instance near ($x, $y)"
        }
      }
      set inst [spare_make $instance $master]
      $inst setOrient [$row getOrient]
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus FIRM
      lappend occupied [list $cursor $row_y [expr {$cursor + $width}] [expr {$row_y + $row_height}]]
      set left [expr {$left eq "" ? $cursor : min($left, $cursor)}]
      set cursor [expr {$cursor + $width}]
      set right [expr {$right eq "" ? $cursor : max($right, $cursor)}]
      lappend members $inst
    }
  }
  foreach inst $members {
    set cell [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$inst eq [$block findInst ${name}_tie]} {
        if {[$iterm isOutputSignal]} {
          $iterm connect $tie_net
        }
      } elseif {[string match clktap_* [$inst getName]] && $pin eq "CLK"} {
        set clock [regsub {^clktap_g[0-9]+_} [$inst getName] {}]
        set clock_net [[$block findBTerm $clock] getNet]
        if {$clock_net eq "NULL"} {
          error "spares: clock port $clock has no net"
        }
        $iterm connect $clock_net
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
  }
  lappend report [format "spares: %s at (%.2f, %.2f), %d cells, %.2f um wide" $name \
    [expr {($left + $right) / 2.0 / $dbu}] [expr {($lower_y + $row_height) / double($dbu)}] [llength $members] [expr {($right - $left) / double($dbu)}]]
  incr group
}

# Repair leaves the spare gates and their ties alone. The flops and the taps stay free,
# because the tree builder stops at a dont_touch instance on a clock net.
set_dont_touch [get_cells spare_* -filter "ref_name !~ SDFH*"]
set_dont_touch [get_nets spare_*]
puts [join $report \n]
puts "spares: $group groups in $level"
