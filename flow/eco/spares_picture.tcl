foreach lef [list $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
               $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Banks, spare cells and the cells of the spare flops' clocks, without wires
save_image -resolution 0.15 \
  -display_option {Layers/* false} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE_PNG)
