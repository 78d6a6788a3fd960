foreach lef [list $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
               $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Banks and the signal wires on M4 to M7, without fill, taps and the supply grid
save_image -resolution 0.1 \
  -display_option {Layers/* false} \
  -display_option {Layers/M4 true} \
  -display_option {Layers/M5 true} \
  -display_option {Layers/M6 true} \
  -display_option {Layers/M7 true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Instances/StdCells/* false} \
  -display_option {Blockages/* false} \
  $::env(PICTURE_PNG)
