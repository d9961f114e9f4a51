# Pictures of the placed top: the placement, and the routing congestion of the open router's
# own global route

source $::env(PICTURE_SETTINGS)
set kit_dir $::env(KIT_DIR)
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L SL R} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $::env(PICTURE_SLICE_LEF)
read_def $::env(PICTURE_DEF)

# Placement
save_image -resolution 0.15 \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $::env(PICTURE_PLACEMENT)

# Global route with the flow's layers and adjustment
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $route_clock_layer_min-$route_layer_max
set_global_routing_layer_adjustment $route_layer_min-$route_layer_max $route_adjustment
global_route -allow_congestion -verbose -congestion_report_file [file rootname $::env(PICTURE_CONGESTION)].rpt

# Congestion
save_image -resolution 0.5 \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  $::env(PICTURE_CONGESTION)
