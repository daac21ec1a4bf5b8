# Congestion map of a saved stage: a global route of its DEF on the flow's layers, written as
# the router's heat map table for scripts/congestion_map.py

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(CONGESTION_DEF)

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -verbose
# The heat map fills only when it is drawn, so a small picture is saved first.
save_image -width 400 -display_option {{Heat Maps/Routing Congestion} true} [file rootname $::env(CONGESTION_TABLE)]_drawn.png
gui::dump_heatmap Routing $::env(CONGESTION_TABLE)
