# Spare-cell groups and ungated clock leaves of the loaded level

# Buffers and inverters, the only cells through which a clock stays ungated
set clock_repeater {^(BUF|HB[0-9]|INV|CKINV)}

# Clock ports of each level
set spare_clocks {
  cabac_engine {clk}
  wanaka_cabac {clk reg_clk}
}

# The mix and the tie cell as the insertion script sets them: {mix {SUFFIX CELL ...} tie CELL}
proc spare_mix {spares_script} {
  set handle [open $spares_script]
  set text [read $handle]
  close $handle
  if {![regexp {\nset spare_mix \{([^\}]*)\}} $text -> body]
      || ![regexp {\nset tie_cell (\S+)} $text -> tie]} {
    error "no spare_mix or tie_cell in $spares_script"
  }
  set mix {}
  foreach line [split $body "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+(\S+)\s*$} $line -> suffix cell]} {
      error "$spares_script: mix line '$line' not understood"
    }
    dict set mix $suffix $cell
  }
  if {![dict size $mix]} {
    error "$spares_script: empty mix"
  }
  list mix $mix tie $tie
}

proc dbu_to_um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Groups of the loaded level by number (two digits). Each holds its spares by suffix
# (members), its tie cell or NULL, its taps by clock, its box in database units and its
# centre in um. The box takes the spare_ cells with the tie and leaves the taps out.
proc spare_groups {} {
  set groups {}
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_g([0-9]{2})_(.+)$} $name -> group suffix]} {
      if {![dict exists $groups $group]} {
        dict set groups $group [dict create members {} tie NULL taps {} box {}]
      }
      if {$suffix eq "tie"} {
        dict set groups $group tie $inst
      } else {
        dict set groups $group members $suffix $inst
      }
      set box [$inst getBBox]
      set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set seen [dict get $groups $group box]
      if {[llength $seen]} {
        lassign $seen x1 y1 x2 y2
        set edges [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
          [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
      }
      dict set groups $group box $edges
    } elseif {[regexp {^clktap_g([0-9]{2})_(.+)$} $name -> group clock]} {
      dict set taps $group $clock $inst
    }
  }
  dict for {group data} $groups {
    lassign [dict get $data box] x1 y1 x2 y2
    dict set groups $group centre [list [dbu_to_um [expr {($x1 + $x2) / 2.0}]] [dbu_to_um [expr {($y1 + $y2) / 2.0}]]]
    if {[dict exists $taps $group]} {
      dict set groups $group taps [dict get $taps $group]
    }
  }
  lsort -stride 2 -index 0 $groups
}

# Clock ports of the loaded level
proc spare_clock_ports {} {
  set level [[ord::get_db_block] getName]
  if {![dict exists $::spare_clocks $level]} {
    error "no clock ports known for $level"
  }
  dict get $::spare_clocks $level
}

# Nets reached from a clock port forward through buffers and inverters. A clock gate's
# output is gated, so the walk stops there.
proc ungated_clock_nets {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock port $port is missing or has no net"
  }
  set pending [list [$bterm getNet]]
  set nets {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp $::clock_repeater [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  dict values $nets
}

# Pins of the nets as {x y net} in um: each ITerm at the mean of its shapes (the cell's
# centre where it has none), each port at its first pin
proc net_pins {nets} {
  set pins {}
  foreach net $nets {
    set name [$net getName]
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      }
      lappend pins [list [dbu_to_um $x] [dbu_to_um $y] $name]
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] ok x y
      if {$ok} {
        lappend pins [list [dbu_to_um $x] [dbu_to_um $y] $name]
      }
    }
  }
  return $pins
}

# Nearest pin to a point, Manhattan: {net distance}
proc nearest_pin {pins x y} {
  set best ""
  set net ""
  foreach pin $pins {
    lassign $pin pin_x pin_y name
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set net $name
    }
  }
  if {$best eq ""} {
    error "no pin to measure from"
  }
  list $net $best
}

# Nearest ungated leaf of every clock port for every group: {GROUP {CLOCK {net distance}}}
proc ungated_leaves {groups} {
  set leaves {}
  foreach clock [spare_clock_ports] {
    set pins [net_pins [ungated_clock_nets $clock]]
    dict for {group data} $groups {
      dict set leaves $group $clock [nearest_pin $pins {*}[dict get $data centre]]
    }
  }
  return $leaves
}
