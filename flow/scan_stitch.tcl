# Scan chains and the scan enable tree, stitched by location after the first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set level [$block getName]
set scan_dir $::env(FLOW_OUT)/scan
file mkdir $scan_dir

# Chains of each clock
# Every chain stays within one clock, so no chain needs a lockup latch. The engine's two
# chains share its clk. At the top, chains 0 to 7 pass through the engines and are joined
# by the netlist already, chains 8 to 10 take the hub's clk flops and chain 11 its reg_clk
# flops.
set chain_plan [dict get {
  cabac_engine {clk {0 1}}
  wanaka_cabac {clk {8 9 10} reg_clk {11}}
} $level]
set enable_fanout 32
set enable_buffer [$db findMaster BUFx4_ASAP7_75t_R]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders {x y item} triples in a serpentine over bands of rows, west to east in even
# bands and back in odd ones. The band height balances the runs across the bands against
# the zigzag within them.
proc serpentine {triples} {
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set xs [lsort -integer [lmap triple $triples {lindex $triple 0}]]
  set ys [lsort -integer [lmap triple $triples {lindex $triple 1}]]
  set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
  set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
  set band [expr {sqrt(3.0 * $width * $height / [llength $triples])}]
  set band [expr {max(1, round($band / $row_height)) * $row_height}]
  set keyed {}
  foreach triple $triples {
    lassign $triple x y item
    set index [expr {($y - [lindex $ys 0]) / $band}]
    lappend keyed [list $index [expr {$index % 2 ? -$x : $x}] $item]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# Follows a clock net up through buffers and clock gates to its port.
proc clock_root {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan stitch: clock net [$net getName] has no driver"
    }
    set master [[[$driver getInst] getMaster] getName]
    switch -glob $master {
      ICG* { set net [[[$driver getInst] findITerm CLK] getNet] }
      BUF* { set net [[[$driver getInst] findITerm A] getNet] }
      default { error "scan stitch: clock net [$net getName] is driven by a $master" }
    }
  }
}

# Scan flops by clock
# An unused spare flop joins no chain: its clock and inputs stay on its group's tie (rule in
# spare_rule.tcl). A used one is stitched like any other, and one left on a tied clock stops
# the stitch below.
set flops_of_clock {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [unused_spare $inst]} {
    incr spare_flops
  } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $chain_plan $clock]} {
      error "scan stitch: [$inst getName] runs on $clock, which has no chain"
    }
    dict lappend flops_of_clock $clock [list {*}[centre $inst] $inst]
  }
}

# Stitch
# SDFH gives QN only, so every flop inverts the shifted bit. A chain's first SI takes its
# scan_in port and its last QN drives scan_out in place of the tie-low that the RTL left.
set chains {}
dict for {clock indices} $chain_plan {
  if {![dict exists $flops_of_clock $clock]} {
    error "scan stitch: no scan flop runs on $clock"
  }
  set ordered [serpentine [dict get $flops_of_clock $clock]]
  set count [llength $ordered]
  set first 0
  foreach index $indices {
    set last [expr {$first + ($count - $first) / ([llength $indices] - [lsearch $indices $index]) - 1}]
    set members [lrange $ordered $first $last]
    set first [expr {$last + 1}]

    set input [$block findBTerm "scan_in\[$index\]"]
    if {[$input getNet] eq "NULL"} {
      $input connect [odb::dbNet_create $block "scan_in\[$index\]"]
    }
    set previous [$input getNet]
    set box [$input getBBox]
    set at [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set span 0
    foreach flop $members {
      set serial_input [$flop findITerm SI]
      $serial_input disconnect
      $serial_input connect $previous
      set previous [[$flop findITerm QN] getNet]
      set next [centre $flop]
      set span [expr {$span + abs([lindex $next 0] - [lindex $at 0]) + abs([lindex $next 1] - [lindex $at 1])}]
      set at $next
    }

    set output [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$output getNet]
    set tie [$tie_net getFirstOutput]
    if {$tie eq "NULL" || ![string match TIELO* [[[$tie getInst] getMaster] getName]]} {
      error "scan stitch: scan_out\[$index\] is not tied low"
    }
    $output disconnect
    $output connect $previous
    if {[$tie_net getITermCount] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
    }
    set box [$output getBBox]
    set span [expr {$span + abs(([$box xMin] + [$box xMax]) / 2 - [lindex $at 0]) + abs(([$box yMin] + [$box yMax]) / 2 - [lindex $at 1])}]
    dict set chains $index [list $clock $members $span]
  }
}

# Chains through the engines
# The top's remaining scan_in ports reach an engine's scan_in pin, directly or through
# buffers. Their flops are listed in the engine's own chain file.
set passing {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] || [dict exists $chains $index]} {
    continue
  }
  set net [$bterm getNet]
  set found ""
  while {$net ne "NULL" && $found eq ""} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> pin]} {
        set found [list [$inst getName] [[$inst getMaster] getName] $pin]
      } elseif {[string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  if {$found eq ""} {
    error "scan stitch: scan_in\[$index\] reaches neither a chain nor a block's scan input"
  }
  dict set passing $index $found
}

# Chain file
set file [open $scan_dir/chains.txt w]
puts $file "# chain INDEX CLOCK LENGTH INVERTING, its flops from scan_in to scan_out, or"
puts $file "# chain INDEX through INSTANCE BLOCK CHAIN_OF_BLOCK"
foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] clock members
  set length [llength $members]
  puts $file "chain $index $clock $length [expr {$length % 2 ? "yes" : "no"}]"
  foreach flop $members {
    puts $file "flop [$flop getName]"
  }
}
foreach index [lsort -integer [dict keys $passing]] {
  puts $file "chain $index through [join [dict get $passing $index]]"
}
close $file

# Buffers already on scan_en
# Timing-driven placement buffers the net by its own clusters. Those buffers and inverter
# pairs are taken out, and every load goes back on the port's net.
set enable_net [[$block findBTerm scan_en] getNet]
set pending [list [list $enable_net 0]]
set loads {}
set repeaters {}
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net parity
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $master]} {
      lappend repeaters $inst
      lappend pending [list [[$inst getFirstOutput] getNet] [expr {$parity ^ [string match INV* $master]}]]
    } elseif {[$iterm isInputSignal]} {
      if {$parity} {
        error "scan stitch: [$inst getName] takes scan_en inverted"
      }
      lappend loads $iterm
    }
  }
}
foreach inst $repeaters {
  set net [[$inst getFirstOutput] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach iterm $loads {
  if {[$iterm getNet] ne $enable_net} {
    $iterm connect $enable_net
  }
}

# Scan enable tree
# Loads are grouped by location, up to 32 to a buffer placed at their centre, level by
# level until the port drives no more than 32.
set tree_level 0
set buffer_count 0
while {[$enable_net getITermCount] > $enable_fanout} {
  set loads [serpentine [lmap iterm [$enable_net getITerms] {list {*}[centre [$iterm getInst]] $iterm}]]
  set groups [expr {([llength $loads] + $enable_fanout - 1) / $enable_fanout}]
  set first 0
  for {set group 0} {$group < $groups} {incr group} {
    set last [expr {$first + ([llength $loads] - $first) / ($groups - $group) - 1}]
    set members [lrange $loads $first $last]
    set first [expr {$last + 1}]

    set name scan_enable_${tree_level}_$group
    set buffer [odb::dbInst_create $block $enable_buffer ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    set x 0
    set y 0
    foreach iterm $members {
      lassign [centre [$iterm getInst]] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $enable_net
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    incr buffer_count
  }
  incr tree_level
}

puts "scan stitch: $spare_flops unused spare flops left out of the chains"
puts "scan stitch: [dict size $chains] chains stitched, [dict size $passing] passing through blocks,\
  $buffer_count scan enable buffers in $tree_level levels"
dict for {index chain} $chains {
  lassign $chain clock members span
  puts [format "scan stitch: chain %d on %s, %d flops, %.0f um from scan_in to scan_out" \
    $index $clock [llength $members] [expr {$span / double([$block getDbUnitsPerMicron])}]]
}

write_verilog $scan_dir/$level.v
