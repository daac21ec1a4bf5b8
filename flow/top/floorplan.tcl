# Top level: die, engine lanes, hub band, pins, taps and power grid

source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/scan_swap.tcl
set out $::env(FLOW_OUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Engines and hub cells
set engines {}
set hub_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "cabac_engine"} {
    dict set engines [$inst getName] $inst
  } elseif {![$master isBlock]} {
    set hub_area [expr {$hub_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
if {[dict size $engines] != 4} {
  error "top: [dict size $engines] engine instances found, four expected"
}
set engine_master [[dict get $engines u_engine_0] getMaster]
set engine_width [expr {[$engine_master getWidth] / double($dbu)}]
set engine_height [expr {[$engine_master getHeight] / double($dbu)}]

# Die
# Four lanes abut across the core. The die is 1.4 times as wide as it is tall, and the hub
# band takes what the lanes and the north supply channel leave below them.
source $::env(FLOW_DIR)/sizes.tcl
set margin $top_margin
set channel $north_channel
set core_width [expr {ceil(4 * $engine_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {ceil($die_width / $aspect_ratio / $row_height) * $row_height}]
set core_height [expr {$die_height - 2 * $margin}]
set band_height [expr {$core_height - $channel - $engine_height}]
set band_needed [expr {$hub_area / ($utilization * $core_width)}]
if {$band_height < $band_needed} {
  error [format "top: hub band of %.1f um under the lanes, %.1f um needed" $band_height $band_needed]
}
lassign $frozen_die frozen_width frozen_height
if {abs($die_width - $frozen_width) > 0.0005 || abs($die_height - $frozen_height) > 0.0005} {
  error [format "top: the floorplan rule gives a die of %.3f x %.3f um, but the outline is frozen at %.3f x %.3f um" \
    $die_width $die_height $frozen_width $frozen_height]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "top: hub cells %.1f um2, lanes %.3f x %.3f um, band %.2f um, die %.3f x %.3f um" \
  $hub_area $engine_width $engine_height $band_height $die_width $die_height]

# Engine lanes, west to east E0, E2, E1, E3
# Switched and powered lanes alternate, so each switched engine stands under a VDD_SW bump
# of the north row. Every engine touches the north channel and faces the hub band.
set lane_order {u_engine_0 u_engine_2 u_engine_1 u_engine_3}
set engine_y [expr {$margin + $core_height - $channel - $engine_height}]
set engine_y [expr {floor($engine_y / 0.048) * 0.048}]
set lane 0
foreach name $lane_order {
  set x [expr {$margin + $lane * $engine_width}]
  place_macro -macro_name $name -location [list $x $engine_y] -orientation R0
  incr lane
}

# Rows only in the hub band
# The lanes are macros and the north channel carries only the VDD_SW join.
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] >= int($engine_y * $dbu)} {
    odb::dbRow_destroy $row
  }
}

# Taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.0

source $::env(FLOW_DIR)/top/pins.tcl
source $::env(FLOW_DIR)/top/power.tcl

write_db $out/floorplan.odb
write_def $out/floorplan.def
