# Top power grid: VDD and VSS over the hub and lanes E0 and E1, VDD_SW and VSS over E2 and E3

# Supplies
# Engines 2 and 3 take their VDD pin from VDD_SW. Everything else is on VDD.
add_global_connection -net VDD -inst_pattern {^(?!u_engine_[23]$).*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SW -inst_pattern {^u_engine_[23]$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# Bumps, under which the switched lanes' straps line up
source $::env(FLOW_DIR)/top/bumps.tcl

# Always-on grid
# M8 spans only the hub band, since each lane brings its own M8 straps.
set band_height [expr {$engine_y - $margin}]
set band_pairs [expr {int(($band_height - 1.0 - 3.0) / 6.0) + 1}]
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.456 -pitch 6.0 -offset 1.0 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.4 -pitch 6.0 -offset 1.0 -number_of_straps $band_pairs -nets {VDD VSS}
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.5 -nets {VDD VSS}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Stock via arrays from M6 up stand closer than the cut spacing rules allow.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Powered lanes
# Each engine's M8 straps meet the M9 straps of its own rail above it.
define_pdn_grid -name powered_lanes -macro -instances {u_engine_0 u_engine_1} -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid powered_lanes -layers {M8 M9} -cut_pitch {0.114 0.114}

# Switched lanes
# Their own M9 straps carry VDD_SW and VSS. VDD_SW reaches each switched lane from a single
# bump, so its straps take the whole lane's current about 140 um south. M9 wires of 1 um or
# more need 1 um spacing, so 4 um straps on a 10 um pair pitch give each net 40% of the
# width, against 33% at 2 um on 6 um. The always-on M9 stops 3 um short of the lane, where
# an M9 bar joins the VSS straps on both sides while VDD_SW stays apart from VDD.
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set gap [expr {int(3.0 * $dbu)}]
set keepouts {}
set switched_width 4.0
set switched_pitch 10.0
foreach name {u_engine_2 u_engine_3} {
  set lane [[$block findInst $name] getBBox]
  set lane_west [expr {[$lane xMin] / double($dbu)}]
  set lane_east [expr {[$lane xMax] / double($dbu)}]
  set feed ""
  foreach bump $bump_map {
    lassign $bump net x
    if {$net eq "VDD_SW" && $x > $lane_west && $x < $lane_east} {
      set feed $x
    }
  }
  if {$feed eq ""} {
    error "top power: no VDD_SW bump over $name"
  }

  # Offset that lands the most VDD_SW strap width under the bump's pad, at the middle of
  # the range of offsets that do. The grid puts a strap's centre line at its offset.
  set best {}
  set run {}
  for {set step 0} {$step < int($switched_pitch * 100)} {incr step} {
    set offset [expr {$step / 100.0}]
    set landed 0.0
    for {set west [expr {$lane_west + $offset - $switched_width / 2}]} {$west < $lane_east} {set west [expr {$west + $switched_pitch}]} {
      set overlap [expr {min($west + $switched_width, $feed + $half_pad) - max($west, $feed - $half_pad)}]
      set landed [expr {$landed + max(0.0, $overlap)}]
    }
    set landed [expr {round($landed * 100)}]
    if {[llength $run] && [lindex $run 0] == $landed} {
      lset run 2 $offset
    } else {
      set run [list $landed $offset $offset]
    }
    if {![llength $best] || [lindex $run 0] > [lindex $best 0]
        || ([lindex $run 0] == [lindex $best 0] && [lindex $run 2] - [lindex $run 1] > [lindex $best 2] - [lindex $best 1])} {
      set best $run
    }
  }
  set offset [expr {([lindex $best 1] + [lindex $best 2]) / 2}]
  puts [format "top power: %s VDD_SW straps centred from %.2f um, %.1f um of them under the bump at %.3f um" \
    $name [expr {$lane_west + $offset}] [expr {[lindex $best 0] / 100.0}] $feed]
  define_pdn_grid -name switched_$name -macro -instances $name -voltage_domains CORE \
    -halo {0 0 0 0} -grid_over_boundary
  add_pdn_stripe -grid switched_$name -layer M9 -width $switched_width -spacing 1.0 -pitch $switched_pitch \
    -offset $offset -nets {VDD_SW VSS}
  add_pdn_connect -grid switched_$name -layers {M8 M9} -cut_pitch {0.114 0.114}
  lappend keepouts [odb::dbObstruction_create $block [$tech findLayer M9] \
    [$lane xMin] [expr {[$lane yMin] - $gap}] [$lane xMax] [$lane yMin]]
}

# The north channel stays free of the always-on grid, for the VDD_SW join.
set channel_bottom [[[$block findInst u_engine_0] getBBox] yMax]
foreach layer {M5 M6 M7 M8 M9} {
  lappend keepouts [odb::dbObstruction_create $block [$tech findLayer $layer] \
    [$core xMin] $channel_bottom [$core xMax] [$core yMax]]
}

pdngen

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# VSS bridges under the switched lanes
set m9 [$tech findLayer M9]
set ground [$block findNet VSS]
set bridges [odb::dbSWire_create $ground ROUTED]
set lane_boxes [list [[$block findInst u_engine_2] getBBox] [[$block findInst u_engine_3] getBBox]]
proc lane_strap {box layer lanes} {
  if {[$box getTechLayer] ne $layer || [$box getDX] >= [$box getDY]} {
    return 0
  }
  foreach lane $lanes {
    if {[$box xMin] >= [$lane xMin] && [$box xMax] <= [$lane xMax] && [$box yMin] >= [$lane yMin]} {
      return 1
    }
  }
  return 0
}
set lane_bottom [[lindex $lane_boxes 0] yMin]
set bar_bottom [expr {$lane_bottom - int(2.0 * $dbu)}]
set bar_top [expr {$lane_bottom - int(1.0 * $dbu)}]
foreach lane $lane_boxes {
  odb::dbSBox_create $bridges $m9 [$lane xMin] $bar_bottom [$lane xMax] $bar_top STRIPE
}
foreach swire [$ground getSWires] {
  foreach box [$swire getWires] {
    if {[lane_strap $box $m9 $lane_boxes]} {
      odb::dbSBox_create $bridges $m9 [$box xMin] $bar_top [$box xMax] [$box yMin] STRIPE
    } elseif {[$box getTechLayer] eq $m9 && [$box getDX] < [$box getDY] && [$box yMax] < $bar_bottom
              && [$box xMin] >= [[lindex $lane_boxes 0] xMin]
              && ([$box xMax] <= [[lindex $lane_boxes 0] xMax] || [$box xMin] >= [[lindex $lane_boxes 1] xMin])} {
      odb::dbSBox_create $bridges $m9 [$box xMin] [$box yMax] [$box xMax] $bar_bottom STRIPE
    }
  }
}

# VDD_SW join
# An M9 strap across the north channel, from E2's west edge to E3's east edge, is met by
# each VDD_SW strap of the two lanes, carried up to it. The lanes' VSS straps end below
# the channel.
set join_width 2.0
set join_bottom [expr {$channel_bottom + int(1.0 * $dbu)}]
set join_top [expr {$join_bottom + int($join_width * $dbu)}]
lassign $lane_boxes west_lane east_lane
set supply [$block findNet VDD_SW]
# The straps are listed before the join's own wire takes its boxes, which would otherwise
# be carried up again as empty boxes.
set lane_straps {}
foreach swire [$supply getSWires] {
  foreach box [$swire getWires] {
    if {[lane_strap $box $m9 $lane_boxes]} {
      lappend lane_straps [list [$box xMin] [$box yMax] [$box xMax]]
    }
  }
}
set join [odb::dbSWire_create $supply ROUTED]
odb::dbSBox_create $join $m9 [$west_lane xMin] $join_bottom [$east_lane xMax] $join_top STRIPE
foreach strap $lane_straps {
  lassign $strap x1 y1 x2
  odb::dbSBox_create $join $m9 $x1 $y1 $x2 $join_top STRIPE
}

# Every supply net is one piece in metal.
foreach net {VDD VDD_SW VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}
