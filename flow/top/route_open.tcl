# Session of a top route stage: the database in FLOW_IN, both corners with the slice's views, and
# the one mode in route_sdc

# The trees are built, so the port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_db $::env(FLOW_IN)
kit::liberty {ss ff}
read_liberty -corner ss $::env(SLICE_LIB_SS)
read_liberty -corner ff $::env(SLICE_LIB_FF)
read_sdc $route_sdc
kit::parasitics
stage::hook
set_dont_use $place_dont_use
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $cts_wire_layer
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $route_clock_layer_min-$route_layer_max
set_global_routing_layer_adjustment $route_layer_min-$route_layer_max $route_adjustment

# The trees stay as built, so that repairs do not move the registers' clock arrivals.
set_dont_touch [get_cells [concat [clock::tree_cells clk] [clock::tree_cells reg_clk]]]
