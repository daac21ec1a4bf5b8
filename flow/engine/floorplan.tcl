# Engine partition: die, SRAMs, pins, taps and power grid

source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/scan_swap.tcl
set out $::env(FLOW_OUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Areas of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set engine_area [expr {$cell_area + $macro_area}]

# Lane width
# The top is a 1.4:1 die of four engine lanes side by side, with the north supply channel
# above them and the hub band below. The 52% starting utilization holds for the whole
# design (cells of both levels and all SRAMs over the top's core), so the lane is the
# narrowest on the site grid at which the top's core reaches that share. The hub band is
# the taller of what its cells need at that share and what its crossing wires need. The
# engine's own core then runs denser, since the band, the margins and the channel hold
# fewer cells.
source $::env(FLOW_DIR)/sizes.tcl
set hub_area $::env(HUB_CELL_AREA)
set design_area [expr {4 * $engine_area + $hub_area}]
set core_width [expr {max(ceil(30.0 / $lane_step) * $lane_step, $frozen_engine_width - 2 * $engine_margin)}]
while 1 {
  set die_width [expr {$core_width + 2 * $engine_margin}]
  set top_core_width [expr {4 * $die_width}]
  set top_die_height [expr {ceil(($top_core_width + 2 * $top_margin) / $aspect_ratio / $row_height) * $row_height}]
  set top_core_height [expr {$top_die_height - 2 * $top_margin}]
  set band_height [expr {max($hub_band_min, $hub_area / ($utilization * $top_core_width))}]
  set die_height [expr {floor(($top_core_height - $north_channel - $band_height) / $row_height) * $row_height}]
  set core_height [expr {$die_height - 2 * $engine_margin}]
  # The compact derivative's lane is bounded by its die area, not by the utilization rule.
  if {$die_area_max ne "" || $design_area <= $utilization * $top_core_width * $top_core_height} {
    break
  }
  set core_width [expr {$core_width + $lane_step}]
}

# Die
set margin $engine_margin
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "engine: cells %.1f um2, SRAMs %.1f um2, die %.3f x %.3f um, hub band %.1f um, engine core %.1f%%" \
  $cell_area $macro_area $die_width $die_height $band_height [expr {100.0 * $engine_area / ($core_width * $core_height)}]]

# SRAM column
# All SRAM pins lie on the macro's west edge, so the three SRAMs stand along the east edge
# of the core, facing the logic. The coefficient buffer takes the north end, the context
# store comes next beside the context and coder logic, and the wavefront save sits lowest,
# nearest the wf_ pins.
set halo $sram_halo
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

set coefficient_ram ""
set context_ram ""
set save_ram ""
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName]/[$inst getName] {
    fakeram_256x128/* { set coefficient_ram $inst }
    fakeram7_64x28/*save* -
    fakeram7_64x28/*wave* { set save_ram $inst }
    fakeram7_64x28/* { set context_ram $inst }
  }
}
if {$coefficient_ram eq "" || $context_ram eq "" || $save_ram eq ""} {
  error "engine SRAMs: coefficient buffer, context store or wavefront save not found"
}

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Macro rows sit on the M4 track pitch, so that the SRAM pins meet tracks.
set pin_pitch 0.048
lassign [master_size $coefficient_ram] width height
set coefficient_y [expr {floor(($core_top - $height) / $pin_pitch) * $pin_pitch}]
place_macro -macro_name [$coefficient_ram getName] -location [list [expr {$core_right - $width}] $coefficient_y] -orientation R0

lassign [master_size $context_ram] width height
set context_y [expr {floor(($coefficient_y - 2 * $halo - $height) / $pin_pitch) * $pin_pitch}]
place_macro -macro_name [$context_ram getName] -location [list [expr {$core_right - $width}] $context_y] -orientation R0

set save_y [expr {floor(($context_y - 2 * $halo - $height) / $pin_pitch) * $pin_pitch}]
place_macro -macro_name [$save_ram getName] -location [list [expr {$core_right - $width}] $save_y] -orientation R0

# Hold-buffer room
# Every SRAM input needs about five hold buffers, so a soft blockage keeps global placement
# 3 um clear of each pin edge and leaves those sites to repair.
foreach inst [list $coefficient_ram $context_ram $save_ram] {
  set box [$inst getBBox]
  set x2 [expr {[$box xMin] - int($halo * $dbu)}]
  set x1 [expr {$x2 - int(3.0 * $dbu)}]
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
}

# Rows, taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Pins on the south edge
# Groups run west to east: configuration, status, BIST and test on the west, then reset and
# clock, the substream, the group beats in front of the coefficient buffer, and the
# wavefront ports under the wavefront save.
set pin_groups {
  {cfg_* sts_*}
  {bist_*}
  {scan_* test_mode}
  {rst_n clk}
  {ss_*}
  {grp_*}
  {wf_out_*}
  {wf_in_*}
}
set ordered {}
foreach group $pin_groups {
  set names {}
  foreach pattern $group {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $ordered} {
        lappend names [$bterm getName]
      }
    }
  }
  lappend ordered {*}[lsort -dictionary $names]
}
if {[llength $ordered] != [llength [$block getBTerms]]} {
  error "engine pins: [llength $ordered] of [llength [$block getBTerms]] found by the groups"
}

set track 0.048
set first_track 0.012
set span [expr {$core_width - 2.0}]
set step [expr {max(2, int($span / [llength $ordered] / $track)) * $track}]
set x [expr {$first_track + ceil(($margin + 1.0 + ($span - $step * [llength $ordered]) / 2) / $track) * $track}]
foreach name $ordered {
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.240} -force_to_die_boundary
  set x [expr {$x + $step}]
}

source $::env(FLOW_DIR)/engine/power.tcl

write_db $out/floorplan.odb
write_def $out/floorplan.def
