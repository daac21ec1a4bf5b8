# Engine clock branches against the hub's registers, from flat timing of both levels

# The top's tree builder balances each engine by a view whose clock tree path is the mean
# arrival of the engine's registers, with the wire to the engine's root buffer as one lumped
# load, so flat timing of the routed levels still finds each engine some picoseconds from the
# hub's registers at SS. The ECO changes each engine's branch by what flat timing measured:
# the cell that drives the engine's clock pin (a clock gate, or the root buffer that the tree
# builder put after it) takes another master, or buffers go in front of it. The delay is timed
# here at the engine's clock pin, whose arrival flat timing carries into the engine.

# Delay that an engine may stay apart from the hub's registers
set balance_window 4.0
# Buffers from the longest delay to the shortest, one site row high. A grade whose engines lead
# by less than one of these gives stronger ones too (FLOW_BALANCE_MASTERS).
set balance_masters {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
if {[info exists ::env(FLOW_BALANCE_MASTERS)] && [llength $::env(FLOW_BALANCE_MASTERS)]} {
  set balance_masters $::env(FLOW_BALANCE_MASTERS)
}

# The clock input of the cell that drives an engine's clock pin: a clock gate's CLK or a
# buffer's A
proc clock_input {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "clock balance: [$inst getName] ([[$inst getMaster] getName]) has neither CLK nor A"
}

proc mid_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock balance: no arrival of clk at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2.0}
}

# build_chain ENGINE GATE LENGTH: buffers in series in front of the gate's clock pin
proc build_chain {engine gate length} {
  set block [ord::get_db_block]
  set gate_clock [clock_input $gate]
  set master [[ord::get_db] findMaster [lindex $::balance_masters 0]]
  set chain {}
  for {set index 0} {$index < $length} {incr index} {
    set source [$gate_clock getNet]
    set name ${engine}_clock_delay_$index
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $gate_clock disconnect
    [$inst findITerm A] connect $source
    [$inst findITerm Y] connect $net
    $gate_clock connect $net
    $inst setLocation {*}[$gate getLocation]
    $inst setPlacementStatus PLACED
    lappend chain $name
  }
  return $chain
}

# remove_chain GATE SOURCE CHAIN: the gate's clock pin back on the source net
proc remove_chain {gate source chain} {
  set block [ord::get_db_block]
  set gate_clock [clock_input $gate]
  $gate_clock disconnect
  foreach name $chain {
    set inst [$block findInst $name]
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  $gate_clock connect $source
}

# master_choices LENGTH: every assignment of the list's buffers to LENGTH places
proc master_choices {length} {
  set choices {{}}
  for {set index 0} {$index < $length} {incr index} {
    set longer {}
    foreach choice $choices {
      foreach master $::balance_masters {
        lappend longer [concat $choice [list $master]]
      }
    }
    set choices $longer
  }
  return $choices
}

# balance_leads TABLE: how far each engine's registers are ahead of the hub's at SS, from the
# flat clock report's table (clock, mode, corner, group, count, min, mean, max)
proc balance_leads {table} {
  set stream [open $table]
  set means {}
  foreach line [lrange [split [read -nonewline $stream] \n] 1 end] {
    lassign [split $line \t] clock mode scene group count low mean high
    if {$clock eq "clk" && $scene eq "SS"} {
      dict set means $group $mean
    }
  }
  close $stream
  if {![dict exists $means $::env(FLOW_TOP)]} {
    error "clock balance: $table has no mean arrival of the hub's registers at SS"
  }
  set hub_mean [dict get $means $::env(FLOW_TOP)]
  set leads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "cabac_engine"} {
      continue
    }
    set engine [$inst getName]
    if {![dict exists $means $engine]} {
      error "clock balance: no mean arrival of $engine at SS in $table"
    }
    dict set leads $engine [expr {$hub_mean - [dict get $means $engine]}]
  }
  return [lsort -stride 2 $leads]
}

# balance_needed LEADS: whether an engine is ahead of the hub's registers by more than the window
proc balance_needed {leads} {
  dict for {engine lead} $leads {
    if {$lead > $::balance_window} {
      return 1
    }
  }
  return 0
}

# balance_note TEXT: a line of the log and of the ECO's summary
set balance_notes {}
proc balance_note {text} {
  puts "clock balance: $text"
  lappend ::balance_notes $text
}

# pin_slew PIN: the pin's rising slew, the largest of the scenes, which is the slow corner's
proc pin_slew {pin} {
  get_property $pin slew_max_rise
}

# driver_swaps DRIVER: the masters that may stand in for the cell that drives an engine's clock
# pin, from the library's equivalent cells, without the delay cells (*xp*)
proc driver_swaps {driver} {
  set master [[$driver getMaster] getName]
  set lib_cell [lindex [get_lib_cells */$master] 0]
  set swaps {}
  foreach cell [sta::find_equiv_cells $lib_cell] {
    set name [get_name $cell]
    if {$name ne $master && ![string match *xp* $name]
        && [[ord::get_db] findMaster $name] ne "NULL"} {
      lappend swaps $name
    }
  }
  lsort -unique $swaps
}

# balance_engines LEADS: for every engine whose registers are further from the hub's than the
# window, the change of its clock branch whose delay at the engine's clock pin comes nearest the
# lead. The changes timed are each equivalent master for the cell that drives the pin (steps of
# 1 to 5 ps), as long as the pin's slew at SS grows by no more than balance_slew_growth, so that
# the engine's own tree gets an edge like the one its view was timed with; and, for a lead, a
# chain of one to three buffers of the list in front of that cell (17 ps or more each). Returns
# the buffers added; swapped drivers are counted by the ECO as resized.
set balance_slew_growth 1.2
proc balance_engines {leads} {
  set db [ord::get_db]
  set balance_block [ord::get_db_block]
  set balance_window $::balance_window
  set balance_cells {}
  dict for {engine lead} $leads {
    set pin [[$balance_block findInst $engine] findITerm clk]
    set gate [[[$pin getNet] getFirstOutput] getInst]
    set gate_clock [clock_input $gate]
    if {abs($lead) <= $balance_window} {
      balance_note [format "%s %.1f ps from the hub's registers, within %.1f ps" $engine [expr {-$lead}] $balance_window]
      continue
    }
    set engine_pin [get_pins $engine/clk]
    set base [mid_arrival $engine_pin SS]
    set base_slew [pin_slew $engine_pin]
    set original [[$gate getMaster] getName]
    set best_error [expr {abs($lead)}]
    set best {}

    # Other masters for the driver
    foreach master [driver_swaps $gate] {
      $gate swapMaster [$db findMaster $master]
      set delay [expr {[mid_arrival $engine_pin SS] - $base}]
      set slew [pin_slew $engine_pin]
      if {$slew <= $::balance_slew_growth * $base_slew && abs($lead - $delay) < $best_error - 0.05} {
        set best_error [expr {abs($lead - $delay)}]
        set best [list swap $master $delay]
      }
    }
    $gate swapMaster [$db findMaster $original]

    # Buffers in front of the driver, for an engine ahead of the hub
    if {$lead > 0} {
      set source [$gate_clock getNet]
      foreach length {1 2 3} {
        set chain [build_chain $engine $gate $length]
        foreach masters [master_choices $length] {
          foreach name $chain master $masters {
            [$balance_block findInst $name] swapMaster [$db findMaster $master]
          }
          set delay [expr {[mid_arrival $engine_pin SS] - $base}]
          if {abs($lead - $delay) < $best_error - 0.05} {
            set best_error [expr {abs($lead - $delay)}]
            set best [list chain $masters $delay]
          }
        }
        remove_chain $gate $source $chain
      }
    }

    if {![llength $best]} {
      balance_note [format "%s left %.1f ps from the hub's registers, since no change comes nearer" $engine [expr {-$lead}]]
      continue
    }
    lassign $best kind masters
    if {$kind eq "swap"} {
      $gate swapMaster [$db findMaster $masters]
      set what "[$gate getName] as $masters for $original"
    } else {
      set chain [build_chain $engine $gate [llength $masters]]
      foreach name $chain master $masters {
        [$balance_block findInst $name] swapMaster [$db findMaster $master]
      }
      lappend balance_cells {*}$chain
      set what "[join $masters " + "] in front of [$gate getName]"
    }
    set delay [expr {[mid_arrival $engine_pin SS] - $base}]
    balance_note [format "%s gets %s, %.1f ps at its clock pin at SS against a lead of %.1f ps" \
      $engine $what $delay $lead]
  }
  return $balance_cells
}
