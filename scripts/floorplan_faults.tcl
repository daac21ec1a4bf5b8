# Bad copies of a placed database, chain file or flow folder, one fault each, for the floorplan check

source $::env(FLOW_DIR)/sizes.tcl

set fault $::env(FLOOR_FAULT)
set source $::env(FLOOR_FAULT_IN)
set out $::env(FLOOR_FAULT_OUT)

# Chain file
# Two neighbouring flops of the first chain trade places, or its third flop goes.
if {$fault in {chain_swap chain_drop}} {
  set handle [open $source]
  set lines [split [read -nonewline $handle] "\n"]
  close $handle
  set first [lsearch -regexp $lines {^\s*flop\s}]
  if {$first < 0 || ![regexp {^\s*flop\s} [lindex $lines $first+2]]} {
    error "floorplan faults: no three flops in a row in $source"
  }
  if {$fault eq "chain_swap"} {
    set lines [lreplace $lines $first $first+1 [lindex $lines $first+1] [lindex $lines $first]]
    puts "floorplan faults: [lindex $lines $first] and [lindex $lines $first+1] swapped"
  } else {
    puts "floorplan faults: [lindex $lines $first+2] dropped"
    set lines [lreplace $lines $first+2 $first+2]
  }
  set handle [open $out w]
  puts $handle [join $lines "\n"]
  close $handle
  exit
}

# Flow folder
# The copy's route script takes signals up to M8.
if {$fault eq "routing_layers"} {
  file delete -force $out
  file copy $source $out
  set script [file join $out route.tcl]
  set handle [open $script]
  set text [read $handle]
  close $handle
  if {![regsub -line {^(\s*set_routing_layers\s.*-signal\s+M2-)M7} $text {\1M8} text]} {
    error "floorplan faults: no signal layer setting in $script"
  }
  set handle [open $script w]
  puts -nonewline $handle $text
  close $handle
  puts "floorplan faults: $script routes signals on M2-M8"
  exit
}

proc physical_only {master} {
  expr {[string match {*WELLTAP*} [$master getType]] || [string match {ENDCAP*} [$master getType]]
        || [string match {*SPACER*} [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

# Area of the loaded level's cells and SRAMs (dbu2), as the check counts it, and its engines
proc level_contents {} {
  set area 0.0
  set engines 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "cabac_engine"} {
      incr engines
    } elseif {[$master isBlock] ? [string match fakeram* [$master getName]] : ![physical_only $master]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  list $area $engines
}

# At the top each engine counts with the cells and SRAMs of the engine's database.
set engine_area 0.0
if {[info exists ::env(FLOOR_FAULT_ENGINE_DB)]} {
  read_db $::env(FLOOR_FAULT_ENGINE_DB)
  set engine_area [lindex [level_contents] 0]
  ord::clear
}

read_db $source
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc cell_named {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan faults: no cell $name"
  }
  return $inst
}

# Moves every pin shape of a port by dx, dy (dbu).
proc move_port {bterm dx dy} {
  foreach bpin [$bterm getBPins] {
    set status [$bpin getPlacementStatus]
    set shapes [lmap box [$bpin getBoxes] {
      list [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
    }]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus $status
  }
}

proc set_die {x1 y1 x2 y2} {
  set rect [odb::Rect]
  $rect init $x1 $y1 $x2 $y2
  [ord::get_db_block] setDieArea $rect
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "floorplan faults: die now %.3f x %.3f um" [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}]]
}

proc turn {inst orient} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocationOrient $orient
  $inst setPlacementStatus $status
  puts "floorplan faults: [$inst getName] now $orient"
}

set row_step [expr {round($row_height * $dbu)}]
switch $fault {
  fill {
    # Unconnected dont_touch buffers on the rows, from the south-west, until the level's
    # utilization passes FLOOR_FAULT_UTILIZATION. Rows keep clear of the SRAM halos.
    lassign [level_contents] area engines
    set area [expr {$area + $engines * $engine_area}]
    set core [$block getCoreArea]
    set wanted [expr {$::env(FLOOR_FAULT_UTILIZATION) * [$core dx] * [$core dy]}]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    if {$master eq "NULL"} {
      error "floorplan faults: no BUFx2_ASAP7_75t_R in the libraries"
    }
    set needed [expr {int(ceil(($wanted - $area) / ([$master getWidth] * double([$master getHeight])))) + 1}]
    set rows [lsort -command {apply {{a b} {
      set a [$a getBBox]
      set b [$b getBBox]
      expr {[$a yMin] != [$b yMin] ? [$a yMin] - [$b yMin] : [$a xMin] - [$b xMin]}
    }}} [$block getRows]]
    set count 0
    foreach row $rows {
      set box [$row getBBox]
      for {set x [$box xMin]} {$x + [$master getWidth] <= [$box xMax] && $count < $needed} {incr x [$master getWidth]} {
        set inst [odb::dbInst_create $block $master floor_fault_fill_$count]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        incr count
      }
    }
    if {$count < $needed} {
      error "floorplan faults: rows hold $count of $needed buffers"
    }
    puts "floorplan faults: $count [$master getName] added"
  }
  keepout {
    # The first buffer or inverter of the design's logic goes 1 um west of the first SRAM.
    set sram [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
      [lmap inst [$block getInsts] {expr {[string match fakeram* [[$inst getMaster] getName]] ? $inst : [continue]}}]] 0]
    if {$sram eq ""} {
      error "floorplan faults: no SRAM"
    }
    set cell ""
    foreach inst [$block getInsts] {
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && ![regexp {^(spare_|clktap_)} [$inst getName]]} {
        set cell $inst
        break
      }
    }
    if {$cell eq ""} {
      error "floorplan faults: no buffer or inverter"
    }
    set box [$sram getBBox]
    $cell setLocation [expr {[$box xMin] - $dbu - [[$cell getMaster] getWidth]}] [expr {[$box yMin] + 2 * $row_step}]
    puts "floorplan faults: [$cell getName] moved 1 um west of [$sram getName]"
  }
  sram_mirror {
    set sram ""
    foreach inst [$block getInsts] {
      if {[string match fakeram* [[$inst getMaster] getName]]} {
        set sram $inst
        break
      }
    }
    if {$sram eq ""} {
      error "floorplan faults: no SRAM"
    }
    turn $sram MY
  }
  engine_swap {
    set west [cell_named u_engine_0]
    set east [cell_named u_engine_2]
    set status [$west getPlacementStatus]
    lassign [$west getLocation] west_x west_y
    lassign [$east getLocation] east_x east_y
    foreach inst [list $west $east] {
      $inst setPlacementStatus PLACED
    }
    $west setLocation $east_x $east_y
    $east setLocation $west_x $west_y
    foreach inst [list $west $east] {
      $inst setPlacementStatus $status
    }
    puts "floorplan faults: u_engine_0 and u_engine_2 swapped"
  }
  engine_mirror {
    turn [cell_named u_engine_3] MY
  }
  pin_north {
    # The westmost south pin goes to the north edge, above where it was.
    set pin ""
    foreach bterm [$block getBTerms] {
      set box [$bterm getBBox]
      if {[llength [$bterm getBPins]] && [$box yMin] == [$die yMin] && ($pin eq "" || [$box xMin] < [[$pin getBBox] xMin])} {
        set pin $bterm
      }
    }
    if {$pin eq ""} {
      error "floorplan faults: no south pin"
    }
    move_port $pin 0 [expr {[$die yMax] - [[$pin getBBox] yMax]}]
    puts "floorplan faults: [$pin getName] moved to the north edge"
  }
  die_wider {
    # One lane step to the east, with the east pins moved along to stay on the edge
    set step [expr {round($lane_step * $dbu)}]
    foreach bterm [$block getBTerms] {
      if {[llength [$bterm getBPins]] && [[$bterm getBBox] xMax] == [$die xMax]} {
        move_port $bterm $step 0
      }
    }
    set_die [$die xMin] [$die yMin] [expr {[$die xMax] + $step}] [$die yMax]
  }
  die_bound {
    # Rows added to the north until the die's area passes the bound
    if {$die_area_max eq ""} {
      error "floorplan faults: no die area bound"
    }
    set height [$die dy]
    while {double([$die dx]) * $height <= $die_area_max * $dbu * $dbu} {
      incr height $row_step
    }
    set_die [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $height}]
  }
  aspect {
    # Rows added to the north while the die stays at 1.3:1 or wider
    set rows [expr {int(floor([$die dx] / 1.3 / $row_step))}]
    set_die [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $rows * $row_step}]
  }
  default {
    error "floorplan faults: no fault $fault"
  }
}

write_db $out
