# Bad copies of a placed database, one fault each, for the floorplan check's spare items

source [file join [file dirname [info script]] spare_groups.tcl]

set fault $::env(SPARE_FAULT)
read_db $::env(SPARE_FAULT_IN)
set block [ord::get_db_block]
set groups [spare_groups]
if {![dict size $groups]} {
  error "spare faults: no spare group in $::env(SPARE_FAULT_IN)"
}

# The insertion marks every spare, tap and tie net dont_touch, which the database honours
# on a disconnect too, so the mark comes off first.
proc delete_cell {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  odb::dbInst_destroy $inst
}

# Deletes every cell of a group, its taps too, and its tie net.
proc delete_group {group} {
  set block [ord::get_db_block]
  set net NULL
  set tie [$block findInst spare_g${group}_tie]
  if {$tie ne "NULL" && [$tie getFirstOutput] ne "NULL"} {
    set net [[$tie getFirstOutput] getNet]
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[string match spare_g${group}_* [$inst getName]] || [string match clktap_g${group}_* [$inst getName]]} {
      delete_cell $inst
      incr count
    }
  }
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  puts "spare faults: spare_g$group deleted, $count cells"
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc cell_named {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "spare faults: no cell $name"
  }
  return $inst
}

switch $fault {
  corner {
    # Of the groups nearest the core's four corners, the one whose loss leaves a register
    # farthest from every spare flop left goes. The registers of that corner then lie farther
    # than 20 um from a spare flop, so the reach fails.
    set core [$block getCoreArea]
    set candidates {}
    foreach x [list [$core xMin] [$core xMax]] {
      foreach y [list [$core yMin] [$core yMax]] {
        set best {}
        dict for {group data} $groups {
          lassign [dict get $data centre] centre_x centre_y
          set distance [expr {abs($centre_x - [dbu_to_um $x]) + abs($centre_y - [dbu_to_um $y])}]
          if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $group]
          }
        }
        if {[lindex $best 1] ni $candidates} {
          lappend candidates [lindex $best 1]
        }
      }
    }
    set flops {}
    dict for {group data} $groups {
      dict for {suffix inst} [dict get $data members] {
        set master [$inst getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
          lappend flops [list $group {*}[inst_centre $inst]]
        }
      }
    }
    set registers {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock] && [$master isSequential] && ![string match spare_* [$inst getName]]} {
        lappend registers [inst_centre $inst]
      }
    }
    set chosen {}
    foreach candidate $candidates {
      set worst 0.0
      foreach register $registers {
        lassign $register x y
        set nearest {}
        foreach flop $flops {
          lassign $flop group flop_x flop_y
          if {$group eq $candidate} {
            continue
          }
          set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
          if {![llength $nearest] || $distance < $nearest} {
            set nearest $distance
          }
        }
        if {$nearest > $worst} {
          set worst $nearest
        }
      }
      puts [format "spare faults: without spare_g%s a register lies %.2f um from a spare flop" $candidate $worst]
      if {![llength $chosen] || $worst > [lindex $chosen 0]} {
        set chosen [list $worst $candidate]
      }
    }
    delete_group [lindex $chosen 1]
  }
  inner {
    # The group nearest the middle of the grid goes. Its neighbours stand close enough that
    # every register stays in reach, so the reach passes and only the mix sees the gap.
    set sum_x 0.0
    set sum_y 0.0
    dict for {group data} $groups {
      lassign [dict get $data centre] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set middle_x [expr {$sum_x / [dict size $groups]}]
    set middle_y [expr {$sum_y / [dict size $groups]}]
    set best {}
    dict for {group data} $groups {
      lassign [dict get $data centre] x y
      set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $group]
      }
    }
    delete_group [lindex $best 1]
  }
  missing {
    delete_cell [cell_named $::env(SPARE_FAULT_CELL)]
    puts "spare faults: $::env(SPARE_FAULT_CELL) deleted"
  }
  used {
    # Each input, given as INSTANCE/PIN (several apart by spaces), goes from its tie onto the
    # output of the nearest cell of the design's logic, so the spare counts as used.
    foreach spare_pin $::env(SPARE_FAULT_CELL) {
      lassign [split $spare_pin /] name pin
      set spare [cell_named $name]
      set iterm [$spare findITerm $pin]
      if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
        error "spare faults: $name has no input $pin"
      }

      # Nearest cell of the design's logic with a signal output, by cell centre
      set box [$spare getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set best {}
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(spare_|clktap_)} [$inst getName]] || [$master isBlock] || [$master isSequential]
            || [regexp {^TIE} [$master getName]]} {
          continue
        }
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "SIGNAL"} {
          continue
        }
        set cell [$inst getBBox]
        set distance [expr {abs(([$cell xMin] + [$cell xMax]) / 2 - $x) + abs(([$cell yMin] + [$cell yMax]) / 2 - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance [$output getNet] [$inst getName]]
        }
      }
      if {![llength $best]} {
        error "spare faults: no logic cell with an output net"
      }
      lassign $best distance net driver
      $spare setDoNotTouch 0
      [$iterm getNet] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      puts [format "spare faults: %s/%s moved onto %s, driven by %s %.2f um away" $name $pin \
        [$net getName] $driver [dbu_to_um $distance]]
    }
  }
  taps {
    # Without taps of the level's last clock, the groups far from that clock's registers have
    # no leaf of it in reach.
    set clock [lindex [spare_clock_ports] end]
    set count 0
    dict for {group data} $groups {
      if {[dict exists $data taps $clock]} {
        delete_cell [dict get $data taps $clock]
        incr count
      }
    }
    if {!$count} {
      error "spare faults: no tap of $clock"
    }
    puts "spare faults: $count taps of $clock deleted"
  }
  sparse {
    # Every group with an odd number goes, which halves the spare area.
    foreach group [dict keys $groups] {
      if {[scan $group %d] % 2} {
        delete_group $group
      }
    }
  }
  default {
    error "spare faults: no fault $fault"
  }
}

write_db $::env(SPARE_FAULT_OUT)
