# Clock tree of one level, then setup and hold repair against the tree's port budgets

source $::env(FLOW_DIR)/read_design.tcl
set out $::env(FLOW_OUT)
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M4-M7

# SRAM branches
# The tree builder gives macros a tree of their own, which clocks an SRAM well ahead of the
# registers around it. Every pin on a clock root that leads to SRAMs alone (an SRAM's clock
# pin, or the clock input of a gate that clocks only SRAMs) is therefore taken off before
# the tree is built, and hung on the register tree afterwards.
set sram_masters {fakeram*}

proc is_sram {inst} {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    return 0
  }
  foreach pattern $::sram_masters {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

proc clocks_srams_only {inst} {
  set loads 0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {$load eq $output} {
        continue
      }
      if {![is_sram [$load getInst]]} {
        return 0
      }
      incr loads
    }
  }
  expr {$loads > 0}
}

set detached {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set root [[$block findBTerm [get_full_name $source]] getNet]
    foreach iterm [$root getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ([is_sram $inst] || [clocks_srams_only $inst])} {
        lappend detached [list $iterm [get_name $clock]]
      }
    }
  }
}
foreach entry $detached {
  [lindex $entry 0] disconnect
}
puts "cts: [llength $detached] SRAM clock branches taken off the root"

# Port buffers
# Every switching port gets a buffer of its own, so that the neighbour sees one known pin.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
detailed_placement

# Tree
# Clock wires are estimated on M5, which the tree mostly takes, in place of the platform's
# average over all layers (51 ohm/um against 19).
set_wire_rc -clock -layer M5

# Skew stays under the 30 ps by which registers on port paths may stand off the mean.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -max_skew 25

# Leaf nets of the register tree, each with its driver
# Only nets that reach the clock port through tree buffers alone count. A net behind a
# register clock gate carries that gate's enable, and an SRAM hung there would lose clock
# edges.
proc ungated {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  expr {[llength [$net getBTerms]] > 0}
}

set leaves {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [ungated $net]} {
    dict set leaves [$net getName] [list $net [$driver getInst]]
  }
}

# Clock arrival at a pin, midway between early and late at the slow corner, as the port
# budgets count it
proc arrival {pin} {
  set options {}
  if {[llength $::corners] > 1} {
    set options [list -scene $::corner]
  }
  with_output_to_variable text [list report_arrival {*}$options -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

set clock_tree_built 1
source $::env(FLOW_DIR)/sizes.tcl
set dbu [$block getDbUnitsPerMicron]

# SRAM hookup
# A clock gate in front of an SRAM moves beside the SRAM's clock pin and gets a tree buffer
# there, since the gate alone swings the pin's 25 fF too slowly. Each branch is then tried
# on the nearest leaf net and on every net above it below the root buffer, and stays where
# the SRAM's clock arrives closest to the registers' mean arrival. The root's own net stays
# short, since a branch there slows the whole tree.
foreach entry $detached {
  lassign $entry iterm clock
  set inst [$iterm getInst]
  if {[is_sram $inst]} {
    set sram_pin $iterm
  } else {
    set output [$inst getFirstOutput]
    set sram_pin ""
    foreach load [[$output getNet] getITerms] {
      if {$load ne $output} {
        set sram_pin $load
      }
    }
    set box [$sram_pin getBBox]
    set x [expr {[$box xMin] / double($dbu) - $sram_halo - 1.0}]
    set y [expr {[$box yMin] / double($dbu)}]
    $inst setLocation [expr {round(($x - 1.0) * $dbu)}] [expr {round($y * $dbu)}]
    set name [$inst getName]_sram_clock
    set buffer [insert_buffer -net [get_nets [[$output getNet] getName]] -buffer_cell BUFx12f_ASAP7_75t_L \
      -location [list $x $y] -buffer_name $name -net_name $name]
    set_dont_touch $buffer
  }
  set sram_sta_pin [get_pins [[$sram_pin getInst] getName]/[[$sram_pin getMTerm] getName]]

  lassign [$inst getLocation] x y
  set nearest ""
  set best Inf
  dict for {name leaf} $leaves {
    lassign $leaf net driver
    lassign [$driver getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $net
    }
  }

  set chosen ""
  set gap Inf
  set net $nearest
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    $iterm connect $net
    estimate_parasitics -placement
    set offset [expr {[arrival $sram_sta_pin] - [mean_clock_arrival $clock $corner]}]
    if {abs($offset) < abs($gap)} {
      set gap $offset
      set chosen $net
    }
    $iterm disconnect
    set driver [$net getFirstOutput]
    set net "NULL"
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set net [$input getNet]
        }
      }
    }
  }
  $iterm connect $chosen
  puts [format "cts: %s/%s on %s, the SRAM's clock %+.1f ps from the registers' mean" [$inst getName] \
    [[$iterm getMTerm] getName] [$chosen getName] $gap]
}
detailed_placement

# Port budgets
# The SDC counts port delays from the mean arrival of the tree, so it is read again now.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Repair
# Hold is repaired at both corners with 20 ps in hand, for the difference between these
# estimates and extracted wires.
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin 20
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source $::env(FLOW_DIR)/report.tcl
report_stage $out/cts_timing.rpt

write_db $out/cts.odb
write_def $out/cts.def
