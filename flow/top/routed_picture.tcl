# Picture of the routed top after its ECO: cells, signal wires and the slices, without the
# supply nets, whose straps would cover the rest
# Run in openroad -gui with QT_QPA_PLATFORM=offscreen.

set kit_dir $::env(KIT_DIR)
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L SL R} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $kit_dir/lef/fakeregfile_64x64.lef
read_lef $::env(PICTURE_SLICE_LEF)
read_def $::env(PICTURE_DEF)

save_image -resolution 0.4 \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $::env(PICTURE_IMAGE)
