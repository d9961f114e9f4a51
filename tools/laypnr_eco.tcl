# laypnr's own steps for edits on the routed top, for the ECO stage (flow/top/eco.tcl)

namespace eval eco {}

# Opens a session of edits on the routed design, before the first edit; global_route
# -end_incremental closes it. The edits take the fillers out, and the stage lays them again.
proc eco::edits_open {} {
  follow_edits
}

# A trial that eco::trial_end keeps or takes back, wires and parasitics too
proc eco::trial_begin {} {
  begin_trial
}

proc eco::trial_end {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}

# Places the cells that the edits changed, routes their nets in detail and extracts them with
# the kit's rules; returns the count of routing violations.
proc eco::place_and_route_edits {rules} {
  set result [follow_edits -detailed -extract_args [list -ext_model_file $rules]]
  if {![dict exists $result violations]} {
    error "eco: the routing of the edits gives no count of violations ($result)"
  }
  return [dict get $result violations]
}

# Opens, dead ends, rings and joints of the wiring by metal alone
proc eco::wiring_faults {} {
  check_wiring
}
