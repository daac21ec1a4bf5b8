# Floorplan sizes shared by the engine and the top (um)

set utilization 0.52
set aspect_ratio 1.4
set site_width 0.054
set row_height 0.270
set engine_margin 1.08
set top_margin 2.16
set north_channel 4.32
set sram_halo 2.0

# Hub band height, at least
# The coefficient bus's 320 bits reach the serializers under all four lanes, so each bit
# crosses the band's middle, with substream 2's output and the wavefront words: about 450
# wires on the horizontal layers there. The top's first route, on a 15.4 um band sized by
# cell area alone, met 130% of the horizontal capacity at the middle and left 1,114
# violations there. 21.6 um brings the same demand to about 93% of capacity. The whole
# design keeps its 52% utilization, so the lanes get shorter and the engines denser: at
# 21.6 um the engine's placed core stays under the 60% that the floorplan check allows it
# (23 and 27 um routed too, but took the engine to 60.2% and 61.6%).
set hub_band_min 21.6

# Lanes step by the least common multiple of the site width and the M5 pitch, so that every
# engine copy lands on both grids.
set lane_step 0.432

# Outline of the top's die in um, fixed at RTL freeze (specification, "RTL freeze"), and the engine
# lane width that gives it. The rule above still sizes the floorplan at every synthesis, but
# the lane never comes out narrower than at the freeze, so a netlist with fewer cells (the
# clock-gated one of release 1.1) keeps the outline at a lower utilization. The top's
# floorplan stops if the rule no longer gives this outline.
set frozen_die {258.336 184.680}
set frozen_engine_width 63.504

# Compact derivative (release 1.5)
# FLOW_DIE_AREA_MAX, where given, bounds the top's die (um2) in place of the frozen outline:
# the lane is the widest on the lane grid whose 1.4:1 die, with the same margins, fits the
# bound, and the utilization rule no longer widens it. Unset or empty for the released
# parts, whose outline stays as frozen above.
set die_area_max ""
if {[info exists ::env(FLOW_DIE_AREA_MAX)] && $::env(FLOW_DIE_AREA_MAX) ne ""} {
  set die_area_max $::env(FLOW_DIE_AREA_MAX)
  set frozen_die ""
  for {set steps [expr {int(ceil(30.0 / $lane_step))}]} {1} {incr steps} {
    set lane_width [expr {$steps * $lane_step + 2 * $engine_margin}]
    set lane_die_width [expr {4 * $lane_width + 2 * $top_margin}]
    set lane_die_height [expr {ceil($lane_die_width / $aspect_ratio / $row_height) * $row_height}]
    if {$lane_die_width * $lane_die_height > $die_area_max} {
      break
    }
    set frozen_engine_width $lane_width
    set frozen_die [list $lane_die_width $lane_die_height]
  }
  if {$frozen_die eq ""} {
    error "sizes: no lane gives a die of at most $die_area_max um2"
  }
}
