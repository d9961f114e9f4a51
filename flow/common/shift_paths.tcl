# Shift-mode paths that the hold repair must see

namespace eval shift_paths {}

# Stops the stage unless every given port or pin has a timed hold path in the session's
# constraints, from it (side from) or to it (side to). A mode read on top of another keeps the
# other's false paths and case analysis, and the repair then passes over the scan paths unseen.
proc shift_paths::require_hold {side objects what} {
  if {![llength $objects]} {
    error "shift_paths: no $what to check"
  }
  set missing {}
  foreach object $objects {
    if {![llength [find_timing_paths -path_delay min -$side $object]]} {
      lappend missing [get_full_name $object]
    }
  }
  if {[llength $missing]} {
    error "shift_paths: no timed hold path $side [llength $missing] of [llength $objects] $what: [join [lrange $missing 0 9] {, }]"
  }
  puts "shift_paths: [llength $objects] $what, each with a timed hold path"
}
