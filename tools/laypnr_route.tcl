# laypnr's own routed-timing step, for the route stages (flow/slice/route.tcl, flow/top/route.tcl)

namespace eval route {}

# Hold repair on wires extracted with the kit's rules, after detailed routing: laypnr's
# repair_routed_timing inserts the delay cells and routes them, round by round.
proc route::repair_hold_on_extracted {margin rules layer_min layer_max} {
  repair_routed_timing -hold_margin $margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer $layer_min -top_routing_layer $layer_max]
}
