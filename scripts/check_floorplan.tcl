# Floorplan and scan targets, held against the placed databases of the engine and the top

source $::env(FLOW_DIR)/sizes.tcl
source $::env(FLOW_DIR)/spare_rule.tcl
source [file join [file dirname [info script]] spare_groups.tcl]
set pin_order_file $::env(CHECK_PIN_ORDER)

# Targets
# Utilization is the area of every standard cell that has a function, at every level, plus
# every SRAM, over the core area of the level: at the top, its own cells and four times the
# engine's cells and SRAMs as counted in the engine's database, over the top's core. Spare
# cells and clock taps count, used or not, while well taps, end caps and fillers do not. The
# placed databases carry the scan enable tree and the buffers of electrical repair, so the
# outline, fixed at 52%, holds up to two points more. Release 1.1 keeps that outline with the
# hold multiplexers gone, so it may come out lower.
set target_utilization 0.52
set utilization_tolerance 0.02

# The 52% holds for the whole design at the top. The engine's own core runs denser, because
# the top's core also counts the lane margins and the north channel, which hold no cells;
# its bound is the density at which placement still leaves room for repair and the tree.
set engine_utilization_limit 0.60
set outline_basis "52% at which the outline was fixed"

# Compact derivative
# The flow keeps sizing at 52% (flow floorplan settings), but the same cells go into a
# smaller outline, so both levels are held to the derivative's own figures. Its derivation
# table gives the engine about 66% with SRAMs over the 57.024 x 139.86 um core, and the
# released top's 50.5% comes to 58% of the derivative's smaller top core. Each level keeps
# the 2 points of headroom that the top has.
set flow_utilization $target_utilization
if {$die_area_max ne ""} {
  set engine_utilization_limit 0.68
  set target_utilization 0.58
  set outline_basis "58% target of the compact derivative"
}
set target_aspect 1.4
set target_halo 2.0
set signal_layers {M2 M7}
set sram_orientation R0
set lane_order {u_engine_0 u_engine_2 u_engine_1 u_engine_3}
set top_sides {
  south {ss[0-3]_* coef_*}
  west {reg_* pwr_* clk rst_n}
  east {scan_* test_mode}
}

# Spare groups
# Every register, by its cell's centre, lies within 20 um (Manhattan) of an unused spare flop,
# and every group's centre within 20 um of a pin of an ungated net of each clock. Unused
# spares take 1% to 3% of the level's cell area. A change may use the spares that its own
# list names (CHECK_ENGINE_USED, CHECK_TOP_USED: a spare a line, first column), as long as
# every group keeps an unused flop.
set spare_reach 20.0
set leaf_reach 20.0
set spare_share {0.01 0.03}
set used_spares {engine {} top {}}
foreach {level variable} {engine CHECK_ENGINE_USED top CHECK_TOP_USED} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set handle [open $::env($variable)]
    foreach line [split [read $handle] "\n"] {
      if {[string trim $line] ne "" && ![string match #* $line]} {
        dict lappend used_spares $level [lindex [split $line "\t"] 0]
      }
    }
    close $handle
    puts "spare check: $level spares used by the change as $::env($variable) lists them: [llength [dict get $used_spares $level]]"
  }
}

set passed 0
set failed 0
proc report {ok item detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $item: $detail"
  } else {
    incr ::failed
    puts "FAIL $item: $detail"
  }
}

# Runs one check body, which returns {ok detail}. A check that cannot run fails.
# On the final databases only the spare items run (CHECK_ONLY_SPARES), since the others hold
# a placed database to bounds set for placement, before the tree and repair.
set only_spares [info exists ::env(CHECK_ONLY_SPARES)]
proc check {item body} {
  if {$::only_spares && ![string match "* spare *" $item]} {
    return
  }
  if {[catch {uplevel 1 $body} result]} {
    report 0 $item "could not run: $result"
  } elseif {[llength $result] != 2} {
    report 0 $item "no verdict"
  } else {
    report [lindex $result 0] $item [lindex $result 1]
  }
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc box_area {box} {
  expr {[microns [$box dx]] * [microns [$box dy]]}
}

proc physical_only {master} {
  expr {[string match {*WELLTAP*} [$master getType]] || [string match {ENDCAP*} [$master getType]]
        || [string match {*SPACER*} [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

# Cell and SRAM areas of the loaded level (um2)
proc level_areas {} {
  set cells 0.0
  set srams 0.0
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      if {[string match fakeram* [$master getName]]} {
        set srams [expr {$srams + $area}]
      } else {
        dict lappend blocks [$master getName] $inst
      }
    } elseif {![physical_only $master]} {
      set cells [expr {$cells + $area}]
    }
  }
  list $cells $srams $blocks
}

# Follows a net back through buffers, and for clocks through clock gates, to its source:
# {port NAME} or {pin INSTANCE PIN}.
proc source_of {net {through {BUF* A}}} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list none [$net getName]]
    }
    set inst [$driver getInst]
    set next ""
    foreach {pattern pin} $through {
      if {[string match $pattern [[$inst getMaster] getName]]} {
        set next $pin
        break
      }
    }
    if {$next eq ""} {
      return [list pin [$inst getName] [[$driver getMTerm] getName]]
    }
    set net [[$inst findITerm $next] getNet]
    if {$net eq "NULL"} {
      return [list none [$inst getName]/$next]
    }
  }
  error "buffer loop behind [$net getName]"
}

# Whether a net reaches the named output port forward through buffers and through the AND
# and OR clamps that isolate the switched engines' outputs.
proc reaches {net port} {
  set pending [list $net]
  set seen {}
  while {[llength $pending] && [dict size $seen] < 64} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|AND|OR)} [[$inst getMaster] getName]]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return 0
}

proc edge_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}

proc signal_bterms {} {
  set bterms {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      lappend bterms $bterm
    }
  }
  return $bterms
}

# Routing layers of the loaded level: the database's setting and the layers of its pins
proc check_layers {level} {
  global signal_layers
  check "$level routing layers" {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set low [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
    set high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
    set clock_low [[$tech findRoutingLayer [$block getMinLayerForClock]] getName]
    set clock_high [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]
    set top_level [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
    set bottom_level [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
    set high_pins {}
    foreach bterm [signal_bterms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
            lappend high_pins [$bterm getName]
          }
        }
      }
    }
    set high_wires {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        lappend high_wires [$net getName]
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        $shapes begin $wire
        while {[$shapes next $shape]} {
          if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
            lappend high_wires [$net getName]
            break
          }
        }
      }
    }
    set ok [expr {[list $low $high] eq $signal_layers
                  && [$block getMinLayerForClock] >= $bottom_level && [$block getMaxLayerForClock] <= $top_level
                  && ![llength $high_pins] && ![llength $high_wires]}]
    list $ok "signals $low to $high, clocks $clock_low to $clock_high,\
      [llength $high_pins] pins and [llength [lsort -unique $high_wires]] signal nets above [lindex $signal_layers 1]"
  }
}

# Scan chains of the loaded level against its chain file
proc check_chains {level file passing_rule} {
  check "$level scan chains" {
    set block [ord::get_db_block]
    set chains {}
    set current ""
    set handle [open $file]
    set number 0
    while {[gets $handle line] >= 0} {
      incr number
      if {[regexp {^\s*(#|$)} $line]} {
        continue
      }
      set words [regexp -all -inline {\S+} $line]
      if {[lindex $words 0] eq "chain" && [llength $words] == 6 && [lindex $words 2] eq "through"} {
        dict set chains [lindex $words 1] [list through {*}[lrange $words 3 5]]
        set current ""
      } elseif {[lindex $words 0] eq "chain" && [llength $words] == 5} {
        set current [lindex $words 1]
        dict set chains $current [list local [lindex $words 2] [lindex $words 3] {}]
      } elseif {[lindex $words 0] eq "flop" && [llength $words] == 2 && $current ne ""} {
        dict set chains $current [lreplace [dict get $chains $current] 3 3 \
          [concat [lindex [dict get $chains $current] 3] [list [lindex $words 1]]]]
      } else {
        close $handle
        error "$file:$number: line not understood"
      }
    }
    close $handle

    set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
    set faults {}
    if {[lsort -integer [dict keys $chains]] ne [lmap index [lsearch -all [lrepeat $ports x] x] {set index}]} {
      lappend faults "chains [lsort -integer [dict keys $chains]] for $ports scan_in ports"
    }
    set on_chain {}
    set summary {}
    dict for {index chain} $chains {
      set chain_in [[$block findBTerm "scan_in\[$index\]"] getNet]
      set chain_out [[$block findBTerm "scan_out\[$index\]"] getNet]
      if {[lindex $chain 0] eq "through"} {
        lassign $chain kind inst_name master_name block_chain
        set expected [{*}$passing_rule $index]
        set inst [$block findInst $inst_name]
        if {[list $inst_name $block_chain] ne $expected} {
          lappend faults "chain $index passes through $inst_name chain $block_chain, not [join $expected { chain }]"
        } elseif {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
          lappend faults "chain $index: no $master_name $inst_name"
        } else {
          set pin_in [[$inst findITerm "scan_in\[$block_chain\]"] getNet]
          if {[source_of $pin_in] ne [list port "scan_in\[$index\]"]} {
            lappend faults "chain $index does not reach $inst_name/scan_in\[$block_chain\]"
          }
          if {![reaches [[$inst findITerm "scan_out\[$block_chain\]"] getNet] "scan_out\[$index\]"]} {
            lappend faults "chain $index: scan_out\[$index\] is not driven by $inst_name/scan_out\[$block_chain\]"
          }
        }
        lappend summary "$index through $inst_name"
        continue
      }
      lassign $chain kind clock length flops
      if {[llength $flops] != $length} {
        lappend faults "chain $index lists [llength $flops] flops, $length stated"
      }
      set previous [list port "scan_in\[$index\]"]
      set clocks {}
      foreach name $flops {
        set flop [$block findInst $name]
        if {$flop eq "NULL" || ![string match SDFH* [[$flop getMaster] getName]]} {
          lappend faults "chain $index: $name is no scan flop"
          break
        }
        if {[source_of [[$flop findITerm SI] getNet]] ne $previous} {
          lappend faults "chain $index breaks at $name"
        }
        dict set clocks [source_of [[$flop findITerm CLK] getNet] {BUF* A ICG* CLK}] 1
        dict incr on_chain $name
        set previous [list pin $name QN]
      }
      if {[source_of $chain_out] ne $previous} {
        lappend faults "chain $index: scan_out\[$index\] is not driven by its last flop"
      }
      if {[dict keys $clocks] ne [list [list port $clock]]} {
        lappend faults "chain $index runs on [llength [dict keys $clocks]] clocks ([join [dict keys $clocks] {, }]), not $clock alone"
      }
      lappend summary "$index $clock $length"
    }

    # An unused spare flop joins no chain, so it is left out here. It stays unused while every
    # input, its clock included, is on its own group's tie (rule of flow/spare_rule.tcl). A
    # used spare must be on a chain like any other flop.
    set off_chain 0
    set spare_flops 0
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      if {[unused_spare $inst]} {
        incr spare_flops
      } elseif {![dict exists $on_chain [$inst getName]]} {
        incr off_chain
      }
    }
    if {$off_chain} {
      lappend faults "$off_chain scan flops on no chain"
    }
    dict for {name count} $on_chain {
      if {$count > 1} {
        lappend faults "$name is on $count chains"
      }
    }
    if {[llength $faults]} {
      list 0 "[join [lrange $faults 0 4] {; }][expr {[llength $faults] > 5 ? "; and [expr {[llength $faults] - 5}] more" : ""}]"
    } else {
      list 1 "[dict size $chains] chains for $ports scan_in ports, each on one clock ([join $summary {, }]),\
        $spare_flops unused spare flops on none"
    }
  }
}

# Clock gate test enables
# Register clock gates that synthesis infers take scan_en, so that shift clocks every chain
# whatever the enables hold. The RTL's own gates (the wrapper's gate_cell) keep test_mode.
# An unused spare gate is left out, since its enables stay on its group's tie until a change
# uses it (rule of flow/spare_rule.tcl). A used one must take scan_en like any other. A gate
# whose output drives nothing, such as a clock tap, gates no register and is left out too.
proc check_gate_test_enables {level} {
  check "$level clock gate test enables" {
    set inferred 0
    set wrapped 0
    set spares 0
    set open 0
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      if {[unused_spare $inst]} {
        incr spares
        continue
      }
      set output [[$inst findITerm GCLK] getNet]
      if {$output eq "NULL" || ([$output getITermCount] == 1 && ![llength [$output getBTerms]])} {
        incr open
        continue
      }
      set name [$inst getName]
      if {[string match *gate_cell $name]} {
        set expected test_mode
        incr wrapped
      } else {
        set expected scan_en
        incr inferred
      }
      set net [[$inst findITerm SE] getNet]
      set source [expr {$net eq "NULL" ? [list none $name/SE] : [source_of $net]}]
      if {$source ne [list port $expected]} {
        lappend faults "$name/SE comes from [join $source { }], not port $expected"
      }
    }
    if {[llength $faults]} {
      list 0 "[llength $faults] gates: [join [lrange $faults 0 4] {; }]"
    } else {
      list 1 "$inferred inferred gates on scan_en, $wrapped RTL gates on test_mode,\
        $spares unused spares and $open gates with open outputs left out"
    }
  }
}

# Spare groups of the loaded level
# Registers are all its sequential cells, clock gates and taps included. An unused spare is
# no register, while a used one counts like any other (rule of flow/spare_rule.tcl).
proc check_spares {level} {
  global spare_reach leaf_reach spare_share
  check "$level spare reach" {
    set flops {}
    dict for {group data} [spare_groups] {
      dict for {suffix inst} [dict get $data members] {
        if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]
            && [unused_spare $inst]} {
          lappend flops [list {*}[inst_centre $inst] [$inst getName]]
        }
      }
    }
    if {![llength $flops]} {
      error "no unused spare flop"
    }
    set count 0
    set worst {-1 {} {}}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || ![$master isSequential] || [unused_spare $inst]} {
        continue
      }
      incr count
      lassign [inst_centre $inst] x y
      set nearest {}
      foreach flop $flops {
        lassign $flop flop_x flop_y flop_name
        set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
        if {![llength $nearest] || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $flop_name]
        }
      }
      if {[lindex $nearest 0] > [lindex $worst 0]} {
        set worst [list {*}$nearest [$inst getName]]
      }
    }
    if {!$count} {
      error "no register"
    }
    lassign $worst distance flop name
    list [expr {$distance <= $spare_reach}] [format \
      "%.2f um from %s to %s, the farthest of %d registers from its nearest of %d unused spare flops, at most %.1f um" \
      $distance $name $flop $count [llength $flops] $spare_reach]
  }

  check "$level spare amount" {
    lassign [level_areas] cells
    set area 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match spare_* [$inst getName]] && [unused_spare $inst]} {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr count
      }
    }
    if {!$count} {
      error "no unused spare"
    }
    lassign $spare_share low high
    set share [expr {$area / $cells}]
    list [expr {$share >= $low && $share <= $high}] [format \
      "%.2f%% (%d unused spare cells of %.1f um2 in %.0f um2 of cells), %.0f%% to %.0f%%" \
      [expr {100 * $share}] $count $area $cells [expr {100 * $low}] [expr {100 * $high}]]
  }

  # Groups are numbered from 00 without a gap, so a deleted group shows unless it is the last.
  check "$level spare mix" {
    set setup [spare_mix $::env(FLOW_DIR)/spares.tcl]
    set mix [dict get $setup mix]
    set tie_cell [dict get $setup tie]
    set groups [spare_groups]
    if {![dict size $groups]} {
      error "no spare group"
    }
    set faults {}
    set used {}
    set numbers [lmap group [dict keys $groups] {scan $group %d}]
    for {set number 0} {$number < [tcl::mathfunc::max {*}$numbers]} {incr number} {
      if {$number ni $numbers} {
        lappend faults [format "spare_g%02d missing" $number]
      }
    }
    dict for {group data} $groups {
      set members [dict get $data members]
      dict for {suffix cell} $mix {
        if {![dict exists $members $suffix]} {
          lappend faults "spare_g$group has no $suffix"
          continue
        }
        set inst [dict get $members $suffix]
        set master [[$inst getMaster] getName]
        if {$master ne $cell} {
          lappend faults "spare_g${group}_$suffix is a $master, not $cell"
        } elseif {![unused_spare $inst]} {
          if {[$inst getName] in [dict get $::used_spares $level]} {
            lappend used [$inst getName]
          } else {
            lappend faults "spare_g${group}_$suffix is used"
          }
        } elseif {[$inst getName] in [dict get $::used_spares $level]} {
          lappend faults "spare_g${group}_$suffix is listed as used but is unused"
        }
      }
      set free_flops [lmap suffix [dict keys $members] {
        set inst [dict get $members $suffix]
        expr {[string match SDFH* [[$inst getMaster] getName]] && [unused_spare $inst] ? $suffix : [continue]}
      }]
      if {![llength $free_flops]} {
        lappend faults "spare_g$group has no unused flop"
      }
      set tie [dict get $data tie]
      if {$tie eq "NULL"} {
        lappend faults "spare_g$group has no tie"
      } elseif {[[$tie getMaster] getName] ne $tie_cell} {
        lappend faults "spare_g${group}_tie is a [[$tie getMaster] getName], not $tie_cell"
      } elseif {![unused_spare $tie]} {
        lappend faults "spare_g${group}_tie drives no net"
      }
    }
    foreach name [dict get $::used_spares $level] {
      if {$name ni $used && ![string match "$name is listed*" [join $faults]]} {
        if {[[ord::get_db_block] findInst $name] eq "NULL"} {
          lappend faults "$name is listed as used but is no spare of a group"
        }
      }
    }
    if {[llength $faults]} {
      list 0 "[join [lrange $faults 0 9] {; }][expr {[llength $faults] > 10 ? "; and [expr {[llength $faults] - 10}] more" : ""}]"
    } else {
      list 1 "[dict size $groups] groups (spare_g[lindex [dict keys $groups] 0] to spare_g[lindex [dict keys $groups] end]),\
        each with the [dict size $mix] cells of the mix, its tie and an unused flop;\
        [llength $used] used as the change's list names, all others unused"
    }
  }

  check "$level spare clock leaves" {
    set groups [spare_groups]
    if {![dict size $groups]} {
      error "no spare group"
    }
    set leaves [ungated_leaves $groups]
    set faults {}
    set worst {}
    dict for {group clocks} $leaves {
      dict for {clock leaf} $clocks {
        lassign $leaf net distance
        if {$distance > $leaf_reach} {
          lappend faults [format "spare_g%s %s %.2f um (%s)" $group $clock $distance $net]
        }
        if {![dict exists $worst $clock] || $distance > [lindex [dict get $worst $clock] 0]} {
          dict set worst $clock [list $distance $group $net]
        }
      }
    }
    set summary [lmap {clock entry} $worst {
      lassign $entry distance group net
      format "%s %.2f um at spare_g%s (%s)" $clock $distance $group $net
    }]
    if {[llength $faults]} {
      list 0 "[llength $faults] farther than $leaf_reach um: [join [lrange $faults 0 9] {; }]"
    } else {
      list 1 "[dict size $groups] groups, nearest ungated leaf at worst [join $summary {, }], at most $leaf_reach um"
    }
  }
}

# Engine
puts "floorplan check: engine $::env(CHECK_ENGINE_DB), chains $::env(CHECK_ENGINE_CHAINS)"
read_db $::env(CHECK_ENGINE_DB)
set block [ord::get_db_block]
lassign [level_areas] engine_cells engine_srams
set engine_core [box_area [$block getCoreArea]]

check "engine utilization" {
  set value [expr {($engine_cells + $engine_srams) / $engine_core}]
  list [expr {$value <= $engine_utilization_limit}] [format \
    "%.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2), at most %.0f%%" \
    [expr {100 * $value}] $engine_cells $engine_srams $engine_core \
    [expr {100 * $engine_utilization_limit}]]
}

# SRAM keep-outs
# Within a halo of the target less one site around each SRAM there is no row and no cell,
# and a soft blockage keeps placement off the strip beyond the halo on the pin edge.
check "engine SRAM keep-outs" {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {int(($target_halo - $site_width) * $dbu)}]
  set faults {}
  set srams {}
  foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      lappend srams $inst
    }
  }
  if {![llength $srams]} {
    error "no SRAM in the engine"
  }
  set clearances {}
  foreach sram $srams {
    set box [$sram getBBox]
    set x1 [expr {[$box xMin] - $reach}]
    set y1 [expr {[$box yMin] - $reach}]
    set x2 [expr {[$box xMax] + $reach}]
    set y2 [expr {[$box yMax] + $reach}]
    set west_row ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < $x2 && [$row_box xMax] > $x1 && [$row_box yMin] < $y2 && [$row_box yMax] > $y1} {
        lappend faults "a row reaches into the halo of [$sram getName]"
        break
      }
      if {[$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin] && [$row_box xMax] <= [$box xMin]} {
        set gap [expr {[$box xMin] - [$row_box xMax]}]
        if {$west_row eq "" || $gap < $west_row} {
          set west_row $gap
        }
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
        lappend faults "[$inst getName] stands in the halo of [$sram getName]"
        break
      }
    }
    set blocked 0
    foreach blockage [$block getBlockages] {
      set strip [$blockage getBBox]
      if {[$blockage isSoft] && [$strip xMax] <= [$box xMin] && [$strip xMax] >= $x1 - $dbu / 2
          && [$strip yMin] <= [$box yMin] && [$strip yMax] >= [$box yMax]} {
        set blocked 1
      }
    }
    if {!$blocked} {
      lappend faults "no hold-buffer strip on the pin edge of [$sram getName]"
    }
    if {$west_row eq ""} {
      lappend faults "no row west of [$sram getName]"
    } else {
      lappend clearances [format %.2f [microns $west_row]]
    }
  }
  set about [expr {[llength $clearances] && [tcl::mathfunc::max {*}$clearances] <= $target_halo + 1.0}]
  if {!$about} {
    lappend faults "rows stand [join $clearances {, }] um west of the SRAMs, more than a halo of about $target_halo um"
  }
  list [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults {; }] :
    "[llength $srams] SRAMs, no row or cell within [format %.2f [microns $reach]] um, rows [join $clearances {, }] um from the pin edges, hold-buffer strips present"}]
}

check "engine SRAM orientation" {
  set wrong {}
  set count 0
  foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      incr count
      if {[$inst getOrient] ne $sram_orientation} {
        lappend wrong "[$inst getName] [$inst getOrient]"
      }
    }
  }
  list [expr {$count && ![llength $wrong]}] [expr {[llength $wrong] ? "not $sram_orientation: [join $wrong {, }]" : "$count SRAMs $sram_orientation"}]
}

check "engine pin sides" {
  set wrong {}
  set bterms [signal_bterms]
  foreach bterm $bterms {
    if {[edge_of $bterm] ne "south"} {
      lappend wrong "[$bterm getName] [edge_of $bterm]"
    }
  }
  list [expr {[llength $bterms] && ![llength $wrong]}] [expr {[llength $wrong] ?
    "[llength $wrong] pins off the south edge: [join [lrange $wrong 0 9] {, }]" : "[llength $bterms] pins, all on the south edge"}]
}

check_layers engine
check_gate_test_enables engine
check_chains engine $::env(CHECK_ENGINE_CHAINS) {apply {{index} {error "the engine has no chain through a block"}}}
check_spares engine

# Top
ord::clear
puts "floorplan check: top $::env(CHECK_TOP_DB), chains $::env(CHECK_TOP_CHAINS)"
read_db $::env(CHECK_TOP_DB)
set block [ord::get_db_block]
lassign [level_areas] top_cells top_srams blocks
set top_core [box_area [$block getCoreArea]]
set engines [expr {[dict exists $blocks cabac_engine] ? [dict get $blocks cabac_engine] : {}}]

check "top utilization" {
  if {[llength $engines] != 4} {
    error "[llength $engines] engine instances, four expected"
  }
  set contents [expr {$top_cells + $top_srams + [llength $engines] * ($engine_cells + $engine_srams)}]
  set value [expr {$contents / $top_core}]
  list [expr {$value - $target_utilization <= $utilization_tolerance}] [format \
    "%.1f%% (top cells %.0f um2, 4 engines of %.0f um2 cells and %.0f um2 SRAMs, core %.0f um2), %+.1f points against the %s, at most %.0f points above" \
    [expr {100 * $value}] $top_cells $engine_cells $engine_srams $top_core \
    [expr {100 * ($value - $target_utilization)}] $outline_basis [expr {100 * $utilization_tolerance}]]
}

# The die is a whole number of rows tall, so the ratio may miss 1.4 by up to a row.
check "top aspect" {
  set die [$block getDieArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set slack [expr {$target_aspect * $row_height / $height}]
  list [expr {$width > $height && abs($width / $height - $target_aspect) <= $slack}] [format \
    "die %.3f x %.3f um, %.4f:1 with the wide side south, target %.1f:1 within %.4f" \
    $width $height [expr {$width / $height}] $target_aspect $slack]
}

# The die must be the outline that the flow's sizes give, and within the derivative's area bound.
check "top die" {
  set die [$block getDieArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set area [expr {$width * $height}]
  lassign $frozen_die outline_width outline_height
  set faults {}
  if {abs($width - $outline_width) > 0.0005 || abs($height - $outline_height) > 0.0005} {
    lappend faults "not the outline"
  }
  if {$die_area_max ne "" && $area > $die_area_max} {
    lappend faults "above the bound"
  }
  list [expr {![llength $faults]}] [format "die %.3f x %.3f um, %.1f um2; outline %.3f x %.3f um within 0.0005 um, %s%s" \
    $width $height $area $outline_width $outline_height \
    [expr {$die_area_max eq "" ? "no area bound" : "area at most $die_area_max um2"}] \
    [expr {[llength $faults] ? "; [join $faults {, }]" : ""}]]
}

# Pin order file
set order {}
check "top pin order file" {
  set handle [open $pin_order_file]
  set first [gets $handle]
  set number 1
  while {[gets $handle line] >= 0} {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(south|west|east) (\S+)$} $line -> edge name]} {
      close $handle
      error "$pin_order_file:$number: line not understood"
    }
    dict lappend order $edge $name
  }
  close $handle
  set listed [concat {*}[dict values $order]]
  set ports [lmap bterm [signal_bterms] {$bterm getName}]
  set missing [lmap name $ports {expr {$name in $listed ? [continue] : $name}}]
  set unknown [lmap name $listed {expr {$name in $ports ? [continue] : $name}}]
  set twice [expr {[llength $listed] - [llength [lsort -unique $listed]]}]
  list [expr {[string match "# Generated by *" $first] && ![llength $missing] && ![llength $unknown] && !$twice}] \
    "[llength $listed] pins listed for [llength $ports] ports, [llength $missing] missing, [llength $unknown] unknown,\
    $twice listed twice, [expr {[string match "# Generated by *" $first] ? "generated" : "not marked as generated"}]"
}

check "top pin sides" {
  set wrong {}
  set bterms [signal_bterms]
  foreach bterm $bterms {
    set name [$bterm getName]
    set side ""
    dict for {edge patterns} $top_sides {
      foreach pattern $patterns {
        if {$side eq "" && [string match $pattern $name]} {
          set side $edge
        }
      }
    }
    set listed [expr {[llength $order] ? [lindex [lmap {edge names} $order {expr {$name in $names ? $edge : [continue]}}] 0] : ""}]
    if {$side eq "" || [edge_of $bterm] ne $side || $listed ne $side} {
      lappend wrong "$name on [edge_of $bterm], rule [expr {$side eq "" ? "none" : $side}], file [expr {$listed eq "" ? "none" : $listed}]"
    }
  }
  list [expr {[llength $bterms] && ![llength $wrong]}] [expr {[llength $wrong] ?
    "[llength $wrong] pins off their side: [join [lrange $wrong 0 9] {, }]" : "[llength $bterms] pins on their sides"}]
}

# South pins run west to east, west and east pins south to north.
check "top pin order" {
  if {![llength $order]} {
    error "no pin order read"
  }
  set faults {}
  set counts {}
  foreach edge {south west east} {
    set placed {}
    foreach bterm [signal_bterms] {
      if {[edge_of $bterm] eq $edge} {
        set box [$bterm getBBox]
        lappend placed [list [expr {$edge eq "south" ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}] [$bterm getName]]
      }
    }
    set placed [lmap entry [lsort -integer -index 0 $placed] {lindex $entry 1}]
    set wanted [expr {[dict exists $order $edge] ? [dict get $order $edge] : {}}]
    if {$placed ne $wanted} {
      set at 0
      while {[lindex $placed $at] eq [lindex $wanted $at]} {
        incr at
      }
      lappend faults "$edge edge differs at pin [expr {$at + 1}]: [lindex $placed $at] placed, [lindex $wanted $at] listed"
    } else {
      lappend counts "$edge [llength $placed]"
    }
  }
  list [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults {; }] : "as $pin_order_file gives ([join $counts {, }])"}]
}

check "top engine orientation and lanes" {
  set faults {}
  set placed [lmap inst $engines {list [[$inst getBBox] xMin] [$inst getName] [$inst getOrient]}]
  set placed [lsort -integer -index 0 $placed]
  set names [lmap entry $placed {lindex $entry 1}]
  set orients [lsort -unique [lmap entry $placed {lindex $entry 2}]]
  if {$names ne $lane_order} {
    lappend faults "lanes west to east [join $names {, }], not [join $lane_order {, }]"
  }
  if {[llength $orients] != 1} {
    lappend faults "orientations [join $orients {, }]"
  }
  list [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults {; }] :
    "lanes [join $names {, }] west to east, all [lindex $orients 0]"}]
}

check_layers top
check_gate_test_enables top
check_chains top $::env(CHECK_TOP_CHAINS) {apply {{index} {list u_engine_[expr {$index / 2}] [expr {$index % 2}]}}}
check_spares top

# Flow settings
# Every routing layer setting of the flow's scripts keeps signals and clocks on M2 to M7.
check "flow routing layers" {
  set scripts [lsort [concat [glob -nocomplain $::env(FLOW_DIR)/*.tcl] [glob -nocomplain $::env(FLOW_DIR)/*/*.tcl]]]
  set faults {}
  set found 0
  set levels {M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7 M8 8 M9 9}
  foreach script $scripts {
    set handle [open $script]
    set text [read $handle]
    close $handle
    foreach line [split $text "\n"] {
      if {![regexp {^\s*set_routing_layers\s} $line]} {
        continue
      }
      incr found
      foreach {option range} [lrange [regexp -all -inline {\S+} $line] 1 end] {
        if {![regexp {^(M\d)-(M\d)$} $range -> low high]} {
          lappend faults "[file tail $script]: $option $range not understood"
        } elseif {$option eq "-signal" && "$low $high" ne $signal_layers} {
          lappend faults "[file tail $script]: signals on $range"
        } elseif {[dict get $levels $low] < 2 || [dict get $levels $high] > 7} {
          lappend faults "[file tail $script]: $option $range"
        }
      }
    }
  }
  list [expr {$found && ![llength $faults]}] [expr {[llength $faults] ? [join $faults {; }] :
    "$found settings in [llength $scripts] scripts, signals [join $signal_layers { to }]"}]
}

check "flow floorplan settings" {
  list [expr {$utilization == $flow_utilization && $aspect_ratio == $target_aspect
              && abs($sram_halo - $target_halo) <= 0.5}] \
    "utilization $utilization, aspect $aspect_ratio, SRAM halo $sram_halo um"
}

# Four spare items a level
if {$only_spares && $passed + $failed != 8} {
  report 0 "spare items" "[expr {$passed + $failed}] of 8 ran"
}
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
