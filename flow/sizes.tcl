# Floorplan sizes shared by the engine and the top (um)

set utilization 0.52
set aspect_ratio 1.4
set site_width 0.054
set row_height 0.270
set engine_margin 1.08
set top_margin 2.16
set north_channel 4.32
set sram_halo 2.0

# Lanes step by the least common multiple of the site width and the M5 pitch, so that every
# engine copy lands on both grids.
set lane_step 0.432
