# Post-route repair of one level on its extracted wires, in every mode at both corners

# Modes
# The router keeps several modes in one session, each with a scene for every corner, and its
# repair works on the scenes of all of them, so every mode is timed and repaired here together.
# Each mode holds scan_en and test_mode as sign-off does, and scan_shift brings the shift paths
# that the earlier steps time by leaving those ports free.
set clock_tree_built 1
set_mode func
if {[info exists ::env(FLOW_ENGINE_VIEWS)]} {
  source $::env(FLOW_DIR)/top/read_top.tcl
  set SIGNOFF_MODE func
  read_sdc $::env(FLOW_SDC)
} else {
  source $::env(FLOW_DIR)/read_design.tcl
}
source $::env(FLOW_DIR)/report.tcl
set_propagated_clock [all_clocks]
set out $::env(FLOW_OUT)
set block [ord::get_db_block]
set modes $::env(FLOW_MODES)
if {[lindex $modes 0] ne "func"} {
  error "eco: the modes must begin with func, the mode of the reading step, not [lindex $modes 0]"
}
set routed [file rootname $::env(FLOW_DB)]

set_routing_layers -signal M2-M7 -clock M4-M7

# Every constraint file is read before the other modes get scenes, since the port budgets are
# counted from the clock arrivals of the scenes that exist then.
foreach mode [lrange $modes 1 end] {
  set SIGNOFF_MODE $mode
  read_sdc -mode $mode $::env(FLOW_SDC)
  set_mode $mode
  set_propagated_clock [all_clocks]
  set_mode func
}

# Scenes
# The func scenes are the corners of the reading step. Each other mode gets one a corner, with
# the cell libraries of that corner, the macros' views and, at the top, the engine's view.
set libraries {}
foreach library [get_libs *] {
  lappend libraries [get_property $library filename]
}
set scenes {}
foreach scene $corners {
  dict set scenes func $scene $scene
}
foreach mode [lrange $modes 1 end] {
  foreach scene $corners {
    set views [lsearch -all -inline -glob $libraries *_${scene}_nldm_*]
    lappend views {*}$::env(FLOW_MACRO_LIBS)
    if {[info exists ::env(FLOW_ENGINE_VIEWS)]} {
      set role [dict get {SS slow TT typical FF fast} $scene]
      lappend views $::env(FLOW_ENGINE_VIEWS)/cabac_engine_$role.lib
    }
    define_scene ${mode}_$scene -mode $mode -liberty $views
    dict set scenes $mode $scene ${mode}_$scene
  }
}
set_mode func

# The extracted wires are read for each scene by itself, as sign-off reads them for each corner.
proc read_wires {spef} {
  dict for {mode of_mode} $::scenes {
    dict for {corner scene} $of_mode {
      read_spef -corner $scene $spef
    }
  }
}

# Worst setup and hold slack and limit violations of each mode and corner
proc figures {} {
  set result {}
  set listed 0
  dict for {mode of_mode} $::scenes {
    dict for {corner scene} $of_mode {
      set counts {slew 0 capacitance 0 fanout 0}
      with_output_to_variable text [list report_check_types -scenes $scene \
        -max_slew -max_capacitance -max_fanout -violators]
      set kind ""
      foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance|fanout)\s*$} $line -> kind]} {
          continue
        }
        if {[string match *(VIOLATED)* $line]} {
          if {$kind eq ""} {
            error "eco: a limit violation outside any section of the report: $line"
          }
          dict incr counts $kind
          incr listed
        }
      }
      dict set result $mode $corner [dict create setup [worst_slack -max -scene $scene] \
        hold [worst_slack -min -scene $scene] {*}$counts]
    }
  }

  # The design-wide counts guard the reading of the report above.
  set counted [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  if {($counted > 0) != ($listed > 0)} {
    error "eco: $counted limit violations counted in the design, $listed listed by scene"
  }
  return $result
}

proc misses {figures} {
  set count 0
  dict for {mode of_mode} $figures {
    dict for {corner values} $of_mode {
      dict with values {
        if {$setup < 0 || $hold < 0 || $slew || $capacitance || $fanout} {
          incr count
        }
      }
    }
  }
  return $count
}

proc slack_text {value} {
  if {abs($value) > 1e20} {
    return -
  }
  format %.2f $value
}

# Table of the figures, with a second set beside the first where one is given
proc table {before {after {}}} {
  set lines {}
  if {$after eq {}} {
    lappend lines [format "%-12s %-6s %10s %10s %6s %6s %6s" mode corner setup hold slew cap fanout]
  } else {
    lappend lines [format "%-12s %-6s %10s %10s %10s %10s %9s %9s %9s" mode corner \
      "setup was" "setup now" "hold was" "hold now" slew cap fanout]
  }
  dict for {mode of_mode} $before {
    dict for {corner values} $of_mode {
      set was [dict get $before $mode $corner]
      if {$after eq {}} {
        lappend lines [format "%-12s %-6s %10s %10s %6d %6d %6d" $mode $corner \
          [slack_text [dict get $was setup]] [slack_text [dict get $was hold]] \
          [dict get $was slew] [dict get $was capacitance] [dict get $was fanout]]
      } else {
        set now [dict get $after $mode $corner]
        set limits {}
        foreach kind {slew capacitance fanout} {
          lappend limits "[dict get $was $kind]/[dict get $now $kind]"
        }
        lappend lines [format "%-12s %-6s %10s %10s %10s %10s %9s %9s %9s" $mode $corner \
          [slack_text [dict get $was setup]] [slack_text [dict get $now setup]] \
          [slack_text [dict get $was hold]] [slack_text [dict get $now hold]] {*}$limits]
      }
    }
  }
  join $lines \n
}

proc write_summary {lines} {
  set summary [open $::out/eco_summary.txt w]
  puts $summary [join $lines \n]
  close $summary
  puts [join $lines \n]
}

# Check
read_wires $routed.spef
set before [figures]

# Engine clock branches
# At the top, flat timing of the routed levels gives each engine's lead on the hub's registers.
set leads {}
if {[info exists ::env(FLOW_CLOCK_ARRIVAL)]} {
  source $::env(FLOW_DIR)/top/clock_balance.tcl
  set leads [balance_leads $::env(FLOW_CLOCK_ARRIVAL)]
}
set balance [expr {[llength $leads] && [balance_needed $leads]}]
set lead_lines {}
dict for {engine lead} $leads {
  lappend lead_lines [format "%s registers %.1f ps from the hub's mean at SS, flat" $engine [expr {-$lead}]]
}

# Nothing to fix: the routed files stand as they are.
if {![misses $before] && !$balance} {
  # The copies take the time of the copy, since make judges the stage by its outputs' dates.
  set now [clock seconds]
  foreach kind {odb def v spef} {
    file copy -force $routed.$kind $out/eco.$kind
    file mtime $out/eco.$kind $now
  }
  write_summary [list "eco: nothing to fix, [file tail $routed].* copied as eco.*" \
    "$::env(FLOW_TOP) as routed, worst slack in ps and limit violations" "" [table $before] \
    {*}[expr {[llength $lead_lines] ? [list "" {*}$lead_lines] : {}}]]
  exit
}
puts "eco: [misses $before] mode and corner pairs to repair"
puts [table $before]
foreach line $lead_lines {
  puts "eco: $line"
}

# Cells and nets before repair
remove_fillers
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set nets [$net getName] [net_pins $net]
  }
}

# Repair
# Hold is aimed 5 ps past zero at both corners, since the new cells' wires are timed by
# global-route estimates until they are extracted.
global_route -start_incremental
set balanced {}
if {$balance} {
  set balanced [balance_engines $leads]
}
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
if {[info exists ::env(FLOW_ENGINE_VIEWS)]} {
  source $::env(FLOW_DIR)/port_buffers.tcl
  buffer_bare_ports
}

# Placement of new and changed cells
# Every cell that kept its master and its place is locked, so that only new, resized and
# moved cells are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
      && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Changed cells and nets
set added 0
set resized 0
set moved 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells $name]} {
    incr added
  } elseif {[lindex [dict get $cells $name] 0] ne [lindex $now 0]} {
    incr resized
  } elseif {[dict get $cells $name] ne $now} {
    incr moved
  } else {
    continue
  }
  dict set touched $name 1
}
set removed 0
dict for {name was} $cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# Wires of every net whose pins changed or moved are taken off, to be routed again.
proc rewire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    return 1
  }
  return 0
}

set changed_nets 0
set rewired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set changed [expr {![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $touched [[$iterm getInst] getName]]} {
      set changed 1
    }
  }
  if {$changed} {
    incr changed_nets
    incr rewired [rewire $net]
  }
}
puts "eco: $added cells added, $removed removed, $resized resized, $moved moved"
puts "eco: $changed_nets nets changed, of which $rewired still had wires, now taken off"
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt

# Detailed route
# On a routed block the router can stop on a pin without an access point (DRT-1231), on a net
# that the repair never touched. The wires of the nets it names are then taken off too, and
# the route runs again. The router writes its report only when violations are left.
set drc $out/eco_drc.rpt
if {[catch {detailed_route -output_drc $drc -droute_end_iter 64} message]} {
  if {![string match *DRT-1231* $message] && ![string match -nocase "*access point*" $message]} {
    error $message
  }
  set named 0
  foreach word [regexp -all -inline {[^\s,;:'"()]+} $message] {
    set net [$block findNet $word]
    if {$net eq "NULL"} {
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL"} {
      incr named [rewire $net]
    }
  }
  if {!$named} {
    error "eco: no net with wires found in the router's message: $message"
  }
  puts "eco: wires taken off $named nets named for pin access, routing again"
  detailed_route -output_drc $drc -droute_end_iter 64
}
if {[file exists $drc] && [file size $drc]} {
  file delete $drc
  detailed_route -output_drc $drc -droute_end_iter 64
}
if {[file exists $drc] && [file size $drc]} {
  write_db $out/eco_open.odb
  error "eco: violations left after detailed routing, listed in $drc"
}

# Fill
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Supply pins
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  error "eco: [llength $floating] supply pins on no net, [lindex $floating 0] first"
}

write_db $out/eco.odb
write_def $out/eco.def

# Netlist without physical-only cells, such as taps and fill
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![llength [get_lib_cells -quiet */[$master getName]]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/eco.v

# Extracted timing
# The database is written first, since extraction drops the router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco.spef
read_wires $out/eco.spef
report_stage $out/eco_timing.rpt
set after [figures]

set left [misses $after]
if {$left} {
  set result "eco: $left mode and corner pairs still miss after repair"
} else {
  set result "eco: repaired"
}
set balance_lines {}
if {[llength $leads]} {
  lappend balance_lines "" {*}$lead_lines {*}$::balance_notes \
    "clock buffers added in front of the engines' clock drivers: [llength $balanced]"
}
write_summary [list "$result, $added cells added, $removed removed, $resized resized, $moved moved" \
  "$::env(FLOW_TOP) as routed and after repair, worst slack in ps and limit violations" "" \
  [table $before $after] {*}$balance_lines]
if {$left} {
  error "eco: misses left after repair, listed in $out/eco_summary.txt"
}
