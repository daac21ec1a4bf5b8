# Picture of a saved stage, read from its DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply straps above M7 would hide the cells.
save_image -width 1200 -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  $::env(PICTURE_FILE)
