# Engine clock branches against the hub's registers, from flat timing of both levels

# The top's tree builder balances each engine by its view, whose clock pin carries the wire to
# the engine's root buffer as one lumped load, and whose clock tree paths give the latest
# register rather than the mean. Flat timing of the routed levels put the engines' registers
# 20 to 37 ps ahead of the hub's at SS. The ECO therefore delays each engine's branch by what
# flat timing measured. The buffers go in front of the engine's clock gate, whose input is an
# ordinary cell pin, so the delay timed for them here is the delay that flat timing sees.
# Where the tree builder has put a root buffer between the gate and the engine's pin, the
# buffers go in front of that root buffer instead.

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

# balance_engines LEADS: a chain of buffers in front of the clock gate of every engine that is
# ahead by more than the window. Returns the buffers added.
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
      puts [format "clock balance: %s %.1f ps from the hub's registers, within %.1f ps" $engine [expr {-$lead}] $balance_window]
      continue
    }
    if {$lead < 0} {
      puts [format "clock balance: %s %.1f ps after the hub's registers, left as it is" $engine [expr {-$lead}]]
      continue
    }

    # Buffers in front of the gate
    # Every chain of one to three buffers from the list is timed, and the one whose delay comes
    # nearest the lead is kept.
    set gate_pin [get_pins [$gate getName]/[[$gate_clock getMTerm] getName]]
    set source [$gate_clock getNet]
    set best_error $lead
    set best {}
    foreach length {1 2 3} {
      set chain [build_chain $engine $gate $length]
      foreach masters [master_choices $length] {
        foreach name $chain master $masters {
          [$balance_block findInst $name] swapMaster [$db findMaster $master]
        }
        set delay [expr {[mid_arrival $gate_pin SS] - [mid_arrival [get_pins [lindex $chain 0]/A] SS]}]
        if {abs($lead - $delay) < $best_error - 0.05} {
          set best_error [expr {abs($lead - $delay)}]
          set best [list $masters $delay]
        }
      }
      remove_chain $gate $source $chain
    }
    if {![llength $best]} {
      puts [format "clock balance: %s left %.1f ps ahead, since no buffer comes nearer" $engine $lead]
      continue
    }
    lassign $best masters delay
    set chain [build_chain $engine $gate [llength $masters]]
    foreach name $chain master $masters {
      [$balance_block findInst $name] swapMaster [$db findMaster $master]
    }
    set delay [expr {[mid_arrival $gate_pin SS] - [mid_arrival [get_pins [lindex $chain 0]/A] SS]}]
    puts [format "clock balance: %s gets %s, %.1f ps at SS against a lead of %.1f ps" $engine [join $masters " + "] $delay $lead]
    lappend balance_cells {*}$chain
  }
  return $balance_cells
}
