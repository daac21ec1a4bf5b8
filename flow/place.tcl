# Global placement of one level, with electrical repair and legal rows

source $::env(FLOW_DIR)/read_design.tcl
set out $::env(FLOW_OUT)

# Macros
# The floorplan fixes them, so they are checked first. Every block must be placed, inside
# the core, on the manufacturing grid with its signal pins on tracks, and clear of the others.
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend faults "$name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name reaches outside the core"
  }
  foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$edge % $grid} {
      lappend faults "$name is off the manufacturing grid"
      break
    }
  }

  # The manufacturing grid is 1 nm, so a shifted macro shows at its pins. Each signal pin
  # must lie on a track of its layer, across the layer's direction.
  set transform [$inst getTransform]
  set stray {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [[$iterm getMTerm] getMPins] {
      foreach shape [$pin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set tracks [$block findTrackGrid $layer]
        set placed [odb::Rect]
        $placed init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $placed
        if {$tracks eq "NULL"} {
          set on_track 0
        } elseif {[$layer getDirection] eq "HORIZONTAL"} {
          set on_track [expr {([$placed yMin] + [$placed yMax]) / 2 in [$tracks getGridY]}]
        } else {
          set on_track [expr {([$placed xMin] + [$placed xMax]) / 2 in [$tracks getGridX]}]
        }
        if {!$on_track} {
          lappend stray [[$iterm getMTerm] getName]
        }
      }
    }
  }
  if {[llength $stray]} {
    lappend faults "$name has [llength $stray] pins off the tracks, [lindex $stray 0] first"
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "[$first getName] overlaps [$second getName]"
    }
  }
}
if {[llength $faults]} {
  error "place: [join $faults {; }]"
}

# Signals stay on M2 to M7, since M8 and M9 carry only the grid.
set_routing_layers -signal M2-M7 -clock M4-M7

if {$::env(FLOW_TOP) eq "wanaka_cabac"} {
  source $::env(FLOW_DIR)/top/clamp_nets.tcl
}
source $::env(FLOW_DIR)/spare_rule.tcl
source $::env(FLOW_DIR)/spares.tcl
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
source $::env(FLOW_DIR)/scan_stitch.tcl
if {$::env(FLOW_TOP) eq "wanaka_cabac"} {
  source $::env(FLOW_DIR)/top/clamps.tcl
}
estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair at placement where the grade asks for it (FLOW_PLACE_REPAIR), with every
# threshold flavour free to the repair
if {[info exists ::env(FLOW_PLACE_REPAIR)] && $::env(FLOW_PLACE_REPAIR)} {
  estimate_parasitics -placement
  repair_timing -setup
  detailed_placement
}
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max > $out/place_timing.rpt
report_tns >> $out/place_timing.rpt
report_worst_slack -min >> $out/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format end >> $out/place_timing.rpt
report_checks -path_delay max >> $out/place_timing.rpt
report_design_area >> $out/place_timing.rpt

# Timing endpoints
if {![check_setup -verbose -unconstrained_endpoints]} {
  error "place: endpoints without constraints, listed above"
}

# Supplies
# Each supply net of the level is one piece with its cells placed. A net without a port,
# such as a top net fed from bumps, is checked without one.
foreach supply $::env(FLOW_SUPPLIES) {
  set net [$block findNet $supply]
  if {$net eq "NULL"} {
    error "place: supply $supply is missing"
  }
  set options {}
  if {![llength [$net getBTerms]]} {
    lappend options -dont_require_terminals
  }
  check_power_grid -net $supply {*}$options -error_file $out/power_grid_$supply.rpt
}

write_db $out/place.odb

# Netlist without physical-only cells, such as taps, for the equivalence check
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![llength [get_lib_cells -quiet */[$master getName]]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/place.v
write_def $out/place.def
