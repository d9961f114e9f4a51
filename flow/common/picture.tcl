# Picture of a placed layout with the routing congestion of the open router's global route
# Run in openroad -gui with QT_QPA_PLATFORM=offscreen; the heat map needs the GUI.

set def_file $::env(PICTURE_DEF)
set image $::env(PICTURE_IMAGE)
source $::env(PICTURE_SETTINGS)

set kit_dir $::env(KIT_DIR)
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L SL R} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $kit_dir/lef/fakeregfile_64x64.lef
read_def $def_file

# Global route with the flow's layers and adjustment
# Two rounds of rip-up show where the demand lies; the overflow figure of record is the layout
# tool's own, whose router takes seconds here where this one took twenty minutes to converge.
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $route_clock_layer_min-$route_layer_max
set_global_routing_layer_adjustment $route_layer_min-$route_layer_max $route_adjustment
global_route -allow_congestion -congestion_iterations 2

# Image of the die with the congestion heat map
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_display_controls "Nets/*" visible false
gui::dump_heatmap Routing [file rootname $image].csv
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -resolution 0.1 -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] $image
exit
