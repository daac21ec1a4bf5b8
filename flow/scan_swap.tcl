# Scan flops in place of the plain flops, ahead of placement

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Flops and their register names, the synthesis suffix ($_DFF_P_ and the like) taken off
set flops {}
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    lappend flops $inst
    dict set registers [lindex [split [$inst getName] $] 0] $inst
  }
}

# Synchroniser first stages
# They sample asynchronous inputs and stay plain flops, off every chain. A first stage is a
# register named first_stage whose second_stage stands beside it in the same instance.
set first_stages {}
dict for {register inst} $registers {
  if {[regexp {^(.*\.)?first_stage((\\\[[0-9]+\\\])?)$} $register -> scope index]} {
    if {![dict exists $registers ${scope}second_stage$index]} {
      error "scan swap: $register has no second stage beside it"
    }
    lappend first_stages $inst
  }
}

# Swap
# The scan twin has the same drive and threshold. SE joins scan_en now and SI joins the
# flop's own D net, so that the flop keeps its function until the chains are stitched.
set swapped 0
foreach inst $flops {
  if {$inst in $first_stages} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
    error "scan swap: [$inst getName] is a $master, which has no scan twin"
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set status [$inst getPlacementStatus]
  lassign [$inst getOrigin] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $connections D]
  if {$status ne "NONE"} {
    $scan setOrient $orient
    $scan setOrigin $x $y
    $scan setPlacementStatus $status
  }
  incr swapped
}

puts "scan swap: $swapped flops swapped, [llength $first_stages] synchroniser first stages kept"

# Test enables of the inferred clock gates
# Synthesis ties the test enable of the register clock gates that it infers. They join
# scan_en here, so that shift clocks every chain; the RTL's own gates (gate_cell) keep the
# test_mode that the RTL gives them. Tie cells left without a load go.
set rejoined 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match *gate_cell [$inst getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set old [$test_enable getNet]
  if {$old ne "NULL"} {
    $test_enable disconnect
    dict set ties [$old getName] $old
  }
  $test_enable connect $scan_enable
  incr rejoined
}
set removed 0
dict for {name net} $ties {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        incr removed
      }
    }
    odb::dbNet_destroy $net
  }
}
puts "scan swap: $rejoined inferred clock gates on scan_en, $removed tie cells removed"
