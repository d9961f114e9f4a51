# laypnr's own routed-timing step, for the route stages (flow/slice/route.tcl, flow/top/route.tcl)

namespace eval route {}

# Repair on wires extracted with the kit's rules, after detailed routing: laypnr's
# repair_routed_timing repairs setup, hold and the electrical limits, routes and extracts
# again, round by round, and undoes a round that made things worse. With effort "all", a
# round is kept for any gain, and a narrow setup miss may move late registers' clocks.
proc route::repair_on_extracted {hold_margin rules layer_min layer_max {effort normal}} {
  set options [list -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer $layer_min -top_routing_layer $layer_max]]
  switch -- $effort {
    normal {}
    all { lappend options -all_gains }
    default { error "route: effort $effort is neither normal nor all" }
  }
  repair_routed_timing {*}$options
}

# Edits on the routed design, as the ECO makes them: open before the first edit, then place and
# route what changed in detail. Returns the count of routing violations.
proc route::edits_open {} {
  follow_edits
}

proc route::route_edits {rules} {
  set result [follow_edits -detailed -extract_args [list -ext_model_file $rules]]
  if {![dict exists $result violations]} {
    error "route: the routing of the edits gives no count of violations ($result)"
  }
  global_route -end_incremental
  return [dict get $result violations]
}
