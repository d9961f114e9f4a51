# Flat timing of zs_top with every slice instance linked from its routed netlist, one corner and mode a session

set failures 0
proc pass {text} {
  puts "PASS: $text"
}
proc fail {text} {
  global failures
  incr failures
  puts "FAIL: $text"
}
proc stop {text} {
  global corner mode
  puts "FAIL: $text"
  puts "FLAT TIMING $corner FAIL ($mode mode)"
  exit 1
}

# Inputs
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : ""}]
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : ""}]
if {$corner ni {ss ff}} {
  stop "FLAT_CORNER is '$corner', neither ss nor ff"
}
if {$mode eq ""} {
  stop "FLAT_MODE is not set"
}
# The override reads no top SPEF and can never pass. It serves to try the script on a netlist
# written from an unrouted top.
set without_top_spef [expr {[info exists ::env(FLAT_NO_TOP_SPEF)] && $::env(FLAT_NO_TOP_SPEF) eq "1"}]
set inputs {KIT_DIR FLAT_SDC FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_OUT}
if {!$without_top_spef} {
  lappend inputs FLAT_TOP_SPEF
}
foreach name $inputs {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  if {$name ne "FLAT_OUT" && ![file exists $::env($name)]} {
    stop "$name names $::env($name), which does not exist"
  }
}
set out $::env(FLAT_OUT)
file mkdir $out
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
puts "flat timing: zs_top, $mode mode at $corner, constraints $::env(FLAT_SDC)"
puts "flat timing: top $::env(FLAT_TOP_NETLIST), slices $::env(FLAT_SLICE_NETLIST) and $::env(FLAT_SLICE_SPEF)"
if {$without_top_spef} {
  puts "################################################################################"
  puts "NOTE: FLAT_NO_TOP_SPEF=1, so the top's nets have no parasitics. This run only tries"
  puts "NOTE: the script on a stand-in netlist and ends in FAIL whatever its slacks."
  puts "################################################################################"
}

# Design
# Cells without Liberty are left untimed, which is right only for taps, fillers and decaps.
source flow/common/kit.tcl
if {[catch {
  kit::liberty [list $corner]
  kit::lef
  read_verilog $::env(FLAT_TOP_NETLIST)
  read_verilog $::env(FLAT_SLICE_NETLIST)
  link_design -hier zs_top
} message]} {
  stop "the design does not link: $message"
}
set untimed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    set name [$master getName]
    if {[get_lib_cells -quiet */$name] eq "" && [get_cells -quiet -hierarchical -filter "ref_name == $name"] ne ""} {
      lappend untimed $name
    }
  }
}
if {[llength $untimed]} {
  fail "design: cells without Liberty at $corner: $untimed"
}
# The hierarchical link gives every copy of the slice a module of its own, zs_slice_u_sliceN.
set linked {}
foreach slice $slices {
  set cell [get_cells -quiet $slice]
  if {$cell eq "" || [get_property $cell ref_name] ni [list zs_slice zs_slice_$slice] || ![get_property $cell is_hierarchical]} {
    stop "$slice is not a zs_slice module instance of the top netlist"
  }
  lappend linked [llength [get_cells -quiet $slice/*]]
}
if {[llength [lsort -unique $linked]] != 1 || [lindex $linked 0] == 0} {
  fail "design: the slices hold [join $linked {, }] cells"
} else {
  pass "design: $slices linked from the slice netlist, [lindex $linked 0] cells each"
}

# Parasitics
if {[catch {
  if {!$without_top_spef} {
    read_spef $::env(FLAT_TOP_SPEF)
  }
  foreach slice $slices {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
  }
} message]} {
  stop "parasitics do not read: $message"
}

# Constraints
# The tree is built, so the port budgets count from the registers' mean clock arrival. As in the
# top's sign-off, where the slices are blocks, that mean takes in the top's own registers only
# (scripts/flat_reference.tcl, which the constraints call in a flat session).
set ::clock_tree_built 1
if {[catch {
  source scripts/flat_reference.tcl
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
  # The functional constraints take the scan links between slices out of timing by a false path
  # to the slices' scan_in pins, which end paths only while a slice is a timing view. Here they
  # are hierarchical pins inside the paths, so the same exception is given through them.
  if {$mode eq "func"} {
    set_false_path -through [get_pins u_slice*/scan_in*]
  }
} message]} {
  stop "the constraints do not read: $message"
}

# Annotation
# A driver that reaches no load has no wire to annotate, and no timing rests on it. These are
# the upper 32 read data bits of each slice's flag macros, which the design never reads, a few
# unused adder outputs and unused input ports. Every other driver must be fully annotated.
proc pattern {name} {
  string map [list {\[} {\[} {\]} {\]} {[} {\[} {]} {\]}] $name
}
report_parasitic_annotation -report_unannotated > $out/$mode.annotation.rpt
set unannotated {}
set partial {}
set list ""
set channel [open $out/$mode.annotation.rpt r]
while {[gets $channel line] >= 0} {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set list unannotated
    set unannotated_count $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set list partial
    set partial_count $count
  } elseif {[regexp {^ (\S+)$} $line -> name] && $list ne ""} {
    lappend $list $name
  } elseif {$line ne ""} {
    fail "annotation: unread line in the report: $line"
  }
}
close $channel
if {![info exists unannotated_count] || ![info exists partial_count]
    || $unannotated_count != [llength $unannotated] || $partial_count != [llength $partial]} {
  fail "annotation: the report does not list its counts of drivers"
} else {
  # One step forward from a driver also follows cell arcs to other outputs of the same cell
  # (CON to SN of a full adder), which are no loads of its wire.
  set loaded {}
  set unknown {}
  foreach name $unannotated {
    set object [get_pins -quiet [pattern $name]]
    set cell ""
    if {$object ne ""} {
      set cell [get_full_name [get_property $object instance]]
    } else {
      set object [get_ports -quiet [pattern $name]]
    }
    if {$object eq ""} {
      lappend unknown $name
      continue
    }
    foreach reached [get_fanout -from $object -pin_levels 1] {
      set reached_cell [expr {[get_property $reached is_port] ? "" : [get_full_name [get_property $reached instance]]}]
      if {[get_full_name $reached] ne [get_full_name $object] && ($cell eq "" || $reached_cell ne $cell)} {
        lappend loaded $name
        break
      }
    }
  }
  set unloaded [expr {[llength $unannotated] - [llength $loaded] - [llength $unknown]}]
  if {[llength $unknown]} {
    fail "annotation: [llength $unknown] drivers of the report not found, such as [lrange $unknown 0 2]"
  }
  if {[llength $loaded]} {
    fail "annotation: [llength $loaded] drivers with loads have no parasitics, such as [lrange $loaded 0 2]"
  }
  if {[llength $partial]} {
    fail "annotation: [llength $partial] drivers have parasitics in part, such as [lrange $partial 0 2]"
  }
  if {![llength $unknown] && ![llength $loaded] && ![llength $partial]} {
    pass "annotation: every driver with loads annotated ($unloaded that reach no load left out)"
  }
}

# Slack by path group
foreach {check delay} {setup max hold min} {
  set file $out/$mode.$check.groups.rpt
  report_checks -path_delay $delay -format slack_only -digits 2 -no_line_splits > $file
  set slacks {}
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\S.*?)\s+(-?\d+\.\d+|INF|-INF)$} $line -> group slack]} {
      dict set slacks $group $slack
    } elseif {$line ne "" && ![regexp {^Group\s+Slack$} $line] && ![regexp {^-+$} $line]} {
      fail "$check: unread line in $file: $line"
    }
  }
  close $channel
  if {![dict size $slacks]} {
    fail "$check: no path group in $file"
  }
  dict for {group slack} $slacks {
    if {$slack eq "-INF" || ($slack ne "INF" && $slack < 0)} {
      fail "$check: $group worst slack $slack ps"
    } else {
      pass "$check: $group worst slack $slack ps"
    }
  }
}

# Worst paths
# Each path's uncertainty must be the one that the constraints set for the check.
foreach {check delay uncertainty} {setup max -20.00 hold min 8.00} {
  set file $out/$mode.$check.rpt
  report_checks -path_delay $delay -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} \
    -digits 2 -no_line_splits > $file
  set found 0
  set wrong {}
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock uncertainty$} $line -> value]} {
      incr found
      if {$value ne $uncertainty} {
        lappend wrong $value
      }
    }
  }
  close $channel
  if {!$found} {
    fail "$check: no clock uncertainty in $file"
  } elseif {[llength $wrong]} {
    fail "$check: clock uncertainty [lsort -unique $wrong] ps in $file, expected $uncertainty"
  } else {
    pass "$check: worst paths in $file, clock uncertainty $uncertainty ps"
  }
}

# Violating endpoints, one line each
foreach {check delay} {setup max hold min} {
  set file $out/$mode.$check.violators.rpt
  report_checks -path_delay $delay -slack_max 0 -group_path_count 10000000 -endpoint_path_count 1 \
    -format end -digits 2 -no_line_splits > $file
  set violators 0
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\S+( \(\S+\))?\s+-?\d+\.\d+\s+-?\d+\.\d+\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$} $line -> cell slack status]} {
      if {$status eq "VIOLATED"} {
        incr violators
      }
    } elseif {$line ne "" && ![regexp {^(max_delay/setup|min_delay/hold) group } $line]
        && ![regexp {^\s+Required\s+Actual$} $line] && ![regexp {^Endpoint\s+Delay\s+Delay\s+Slack$} $line]
        && ![regexp {^-+$} $line] && $line ne "No paths found."} {
      fail "$check: unread line in $file: $line"
    }
  }
  close $channel
  if {$violators} {
    fail "$check: $violators violating endpoints, listed in $file"
  } else {
    pass "$check: no violating endpoint"
  }
}

if {$without_top_spef} {
  fail "annotation: no top SPEF read (FLAT_NO_TOP_SPEF=1), so this run cannot pass"
}
if {$failures} {
  puts "flat timing: $failures failures"
  puts "FLAT TIMING $corner FAIL ($mode mode)"
  exit 1
}
puts "FLAT TIMING $corner PASS ($mode mode)"
exit 0
