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

# Outline of the top's die in um, fixed at RTL freeze (README, "RTL freeze"). The rule above
# still sizes the floorplan at every synthesis, and the top's floorplan stops if the rule no
# longer gives this outline.
set frozen_die {258.336 184.680}
