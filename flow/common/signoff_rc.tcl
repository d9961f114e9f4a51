# Routed wires as the sign-off command extracts them, for the route stages

namespace eval signoff_rc {}

# Writes the layout to a DEF (or takes the stage's DEF), extracts it in OpenROAD with the kit's via resistance
# (flow/common/extract.tcl) and reads the SPEF back for the timer. The router's own extraction
# reads short nets inside the slice about 15% heavier, and long nets over the slices lighter
# (7.2 fF against 9.4 fF on one port net of the top), so the last repairs read this one.
proc signoff_rc::read {name {def ""}} {
  set spef $stage::out/$name.spef
  set written [expr {$def eq ""}]
  if {$written} {
    set def $stage::out/$name.def
    write_def $def
  }
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  if {[info exists ::env(FLOW_EXTRACT_LEFS)]} {
    set ::env(EXTRACT_LEFS) $::env(FLOW_EXTRACT_LEFS)
  }
  file delete $spef
  exec $::env(FLOW_EXTRACTOR) -exit -no_splash -threads $::env(FLOW_EXTRACT_THREADS) \
    flow/common/extract.tcl > $stage::out/$name.extract.log 2>@1
  if {![file exists $spef]} {
    error "signoff_rc: the extraction wrote no $spef"
  }
  if {$written} {
    file delete $def
  }
  read_spef $spef
  return $spef
}

# Worst slack of one side (max or min) in the session as it stands, over every path group: the
# list holds one path a group, in no order of slack.
proc signoff_rc::worst {side} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "signoff_rc: no $side path to time"
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Rounds of repair on the sign-off extraction, under the constraints that the caller read. Setup
# is repaired in place (sizes, thresholds and buffers, no cell moves), and hold by delay cells at
# the ends that miss; the changed cells are then placed and routed. Threshold swaps alone left
# the top's flush_data outputs 2.7 ps short on run 13, where every cell was SLVT already.
# Returns the last round's setup and hold slack.
proc signoff_rc::repair {design rounds setup_aim hold_aim sdc rules} {
  for {set round 1} {1} {incr round} {
    read $design.signoff_$round
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set setup [worst max]
    set hold [worst min]
    puts "signoff_rc: round $round: setup [format %.2f $setup] ps, hold [format %.2f $hold] ps on the sign-off extraction"
    if {($setup >= $setup_aim && $hold >= $hold_aim) || $round > $rounds} {
      return [list $setup $hold]
    }
    route::edits_open
    if {$setup < $setup_aim} {
      repair_timing -setup -setup_margin $setup_aim -skip_cell_moves
    }
    if {$hold < $hold_aim} {
      repair_timing -hold -hold_margin $hold_aim -hold_missed_only
    }
    set violations [route::route_edits $rules]
    puts "signoff_rc: round $round: the edits routed with $violations violations"
  }
}
