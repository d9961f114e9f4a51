# Session of a slice route stage: the database in FLOW_IN, both corners, and the one mode in
# route_sdc

# The tree is built, so the port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
stage::open_database $::env(FLOW_IN) {ss ff} $route_sdc $dont_use_cells
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $cts_wire_layer
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $route_clock_layer_min-$route_layer_max
set_global_routing_layer_adjustment $route_layer_min-$route_layer_max $route_adjustment
