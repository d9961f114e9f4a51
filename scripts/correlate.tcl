# Slack of listed path ends in one timing view of the flow, for the correlation table

proc stop {text} {
  puts "FAIL: $text"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc input {name} {
  set path [setting $name]
  if {![file exists $path]} {
    stop "$name names $path, which does not exist"
  }
  return $path
}

# Inputs
set view [setting CORR_VIEW]
set mode [setting CORR_MODE]
set corners [setting CORR_CORNERS]
set ends_file [input CORR_ENDS]
set out_file [setting CORR_OUT]
if {$view ni {slice top flat}} {
  stop "CORR_VIEW is '$view', none of slice, top and flat"
}
if {$mode ni {func shift}} {
  stop "CORR_MODE is '$mode', neither func nor shift"
}
foreach corner $corners {
  if {$corner ni {ss ff}} {
    stop "CORR_CORNERS holds '$corner', neither ss nor ff"
  }
}
if {$view ne "slice" && [llength $corners] != 1} {
  stop "the $view view is timed one corner a session, and CORR_CORNERS is '$corners'"
}
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}

# Ends of this view, mode and corners
# The list is level, kind, corner, mode, end, sign-off slack and whether the path crosses a
# slice pin, one end a line.
set levels [expr {$view eq "flat" ? {slice top} : [list $view]}]
set ends {}
set channel [open $ends_file r]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 7} {
    close $channel
    stop "unreadable line in $ends_file: $line"
  }
  lassign $fields level kind corner end_mode end
  if {$level in $levels && $end_mode eq $mode && $corner in $corners} {
    lappend ends [list $level $kind $corner $end]
  }
}
close $channel
if {![llength $ends]} {
  stop "no end of the $view view at $corners in $mode mode in $ends_file"
}
puts "correlate: $view view, $mode mode at [join $corners { and }], [llength $ends] ends"

# Design, parasitics and constraints
# The trees are built, so the port budgets count from the registers' mean clock arrival.
source flow/common/kit.tcl
set ::clock_tree_built 1
switch -- $view {
  slice {
    # The route stage's database and its own extraction, both corners in one session as in
    # the stage. The stage last read its constraints on extracted wires, so they are read
    # again once the SPEF is in.
    source flow/slice/settings.tcl
    source flow/common/stage.tcl
    set sdc [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
    stage::open_database [input CORR_DATABASE] $corners $sdc $dont_use_cells
    set_propagated_clock [all_clocks]
    read_spef [input CORR_SPEF]
    read_sdc $sdc
    set_propagated_clock [all_clocks]
  }
  top {
    # The ECO's session: its database with OpenROAD's extraction and the slices' timing views
    source flow/top/settings.tcl
    set sdc [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
    set corner [lindex $corners 0]
    read_db [input CORR_DATABASE]
    kit::liberty $corners
    read_liberty -corner $corner [input CORR_SLICE_LIB]
    read_spef [input CORR_SPEF]
    read_sdc $sdc
    set_propagated_clock [all_clocks]
  }
  flat {
    # As flat timing reads it: both routed netlists linked by hierarchy, each slice's
    # extraction under its instance
    source flow/top/settings.tcl
    set sdc [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
    kit::liberty $corners
    kit::lef
    read_verilog [input CORR_TOP_NETLIST]
    read_verilog [input CORR_SLICE_NETLIST]
    link_design -hier $design
    foreach slice $slices {
      set cell [get_cells -quiet $slice]
      if {$cell eq "" || ![get_property $cell is_hierarchical]} {
        stop "$slice is not a module instance of the flat design"
      }
    }
    read_spef [input CORR_TOP_SPEF]
    set slice_spef [input CORR_SLICE_SPEF]
    foreach slice $slices {
      read_spef -path $slice $slice_spef
    }
    # Port budgets from the top's own registers, as flat timing counts them
    source scripts/flat_reference.tcl
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    if {$mode eq "func"} {
      set_false_path -through [get_pins u_slice*/scan_in*]
    }
  }
}

# Slack of one end
# A pin that ends paths in its own view but lies inside them here (a slice pin in the flat
# design) is timed through, which gives the worst path that crosses it.
proc pattern {name} {
  string map {[ \\[ ] \\]} $name
}

proc end_object {name} {
  set object [get_pins -quiet [pattern $name]]
  if {$object eq ""} {
    set object [get_ports -quiet [pattern $name]]
  }
  return $object
}

proc slack {name kind corner how} {
  set object [end_object $name]
  if {$object eq ""} {
    return ""
  }
  set side [expr {$kind eq "setup" ? "max" : "min"}]
  set found [find_timing_paths -path_delay $side $how $object -scenes $corner \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $found]} {
    return ""
  }
  return [get_property [lindex $found 0] slack]
}

proc is_hierarchical_pin {name} {
  set object [get_pins -quiet [pattern $name]]
  expr {$object ne "" && [get_property $object is_hierarchical]}
}

set channel [open $out_file.part w]
puts $channel "# level, kind, corner, mode, end, slack in ps, instance"
set missing 0
foreach item $ends {
  lassign $item level kind corner end
  set instance ""
  if {$view eq "flat" && $level eq "slice"} {
    # Every copy of the end, the worst one kept
    set value ""
    foreach slice $slices {
      set name $slice/$end
      set how [expr {[is_hierarchical_pin $name] ? "-through" : "-to"}]
      set copy [slack $name $kind $corner $how]
      if {$copy eq ""} {
        puts "correlate: no $kind path at $slice/$end"
        set value ""
        break
      }
      if {$value eq "" || $copy < $value} {
        set value $copy
        set instance $slice
      }
    }
  } else {
    set how [expr {$view eq "flat" && [is_hierarchical_pin $end] ? "-through" : "-to"}]
    set value [slack $end $kind $corner $how]
  }
  if {$value eq ""} {
    incr missing
    puts "correlate: no $kind path at $end at $corner"
    set value missing
    set instance ""
  } else {
    set value [format %.3f $value]
  }
  puts $channel [join [list $level $kind $corner $mode $end $value $instance] \t]
}
puts $channel "# [llength $ends] ends timed"
close $channel
file rename -force $out_file.part $out_file
puts "correlate: [llength $ends] ends written to $out_file, $missing without a path"
