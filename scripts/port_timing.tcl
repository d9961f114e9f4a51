# Port slacks, clock arrivals and the constraints of a routed level in OpenROAD, one corner and
# mode a session
#
# Run as openroad -exit with KIT_DIR, PORT_CORNER (ss, ff or tt), PORT_DEF, PORT_SPEF, PORT_SDC,
# PORT_LEFS and PORT_LIBS (the blocks' or macros' views), PORT_OUT (a TSV file) and PORT_SDC_OUT
# set. PORT_REPORT may name ports whose paths go into the report beside PORT_OUT.

foreach name {KIT_DIR PORT_CORNER PORT_DEF PORT_SPEF PORT_SDC PORT_LEFS PORT_LIBS PORT_OUT PORT_SDC_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set corner $::env(PORT_CORNER)
set kit_dir $::env(KIT_DIR)
set process [dict get {ss SS ff FF tt TT} $corner]

# Views and layout
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L SL R} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(PORT_LEFS) {
  read_lef $lef
}

# The clock gate's CLK to GCLK arcs carry a condition on ENA and SE, under which OpenSTA passes no
# edge where case analysis holds one of them, so its registers would go untimed. The sign-off
# command reads the sequential libraries without that condition, and so does this session.
set run_dir [file rootname $::env(PORT_SDC_OUT)]_libs
file mkdir $run_dir
suppress_message STA 1212
foreach vt {LVT SLVT RVT} {
  foreach group {INVBUF AO OA SIMPLE} date {220122 211120 211120 211120} {
    read_liberty [glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib*]
  }
  set source [glob $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib*]
  set copy $run_dir/[file tail $source]
  exec sed {/when : "(ENA) + (!ENA \* SE)";/d} $source > $copy
  read_liberty $copy
}
foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}
read_def $::env(PORT_DEF)

proc read_parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PORT_SPEF)] 1]
  read_spef $::env(PORT_SPEF)
  sta::set_path_divider /
}
read_parasitics

# Constraints as the sign-off command reads them
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(PORT_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC's arrival queries leave each net's reduced model behind, which a later load does not reach.
read_parasitics
write_sdc -no_timestamp -digits 4 $::env(PORT_SDC_OUT)
set_cmd_units -time ns -capacitance fF

set out [open $::env(PORT_OUT) w]
proc emit {args} {
  puts $::out [join $args \t]
}
proc ns {seconds} {
  if {abs($seconds) > 1e-3} {
    return inf
  }
  format %.6f [expr {$seconds * 1e9}]
}

emit corner $corner
emit worst setup [ns [sta::worst_slack_cmd max]]
emit worst hold [ns [sta::worst_slack_cmd min]]

set clock_pins {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    dict set clock_pins $pin 1
  }
}

# Early and late clock arrival of a rising edge at a pin
proc arrival {clock pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      lassign $key name scene edge
      if {$name eq $clock && $edge eq "rise"} {
        dict set times $side $time
      }
    }
  }
  if {[dict size $times] != 2} {
    return {}
  }
  list [dict get $times min] [dict get $times max]
}

# Clock pins: the level's own, its blocks' or macros', and the budgets' reference registers
set block_pins {}
foreach master [::clock_arrival::macros] {
  foreach instance [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
    foreach pin [get_pins -quiet -of_objects $instance -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend block_pins $pin
      }
    }
  }
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [concat [$clock sources] $block_pins] {
    if {[lsearch -exact [lmap found [get_property $pin clocks] {get_name $found}] $name] < 0
        && ![dict exists $clock_pins $pin]} {
      continue
    }
    set times [arrival $name $pin]
    if {![llength $times]} {
      puts "FAIL: no arrival of $name at [get_full_name $pin]"
      exit 1
    }
    emit arrival $name [get_full_name $pin] [ns [lindex $times 0]] [ns [lindex $times 1]]
  }
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] name label
  set times [arrival $name $::clock_arrival::chosen($key)]
  emit reference $name $label [ns [lindex $times 0]] [ns [lindex $times 1]]
}

# Registers of the top, the slices' pins left out
set skip [::clock_arrival::macros]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set early {}
  set late {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    if {[[[$pin instance] cell] name] in $skip} {
      continue
    }
    set times [arrival $name $pin]
    if {[llength $times]} {
      lappend early [lindex $times 0]
      lappend late [lindex $times 1]
    }
  }
  set count [llength $early]
  if {!$count} {
    continue
  }
  emit registers $name $count [ns [expr {[tcl::mathop::+ {*}$early] / $count}]] \
    [ns [expr {[tcl::mathop::+ {*}$late] / $count}]] [ns [tcl::mathfunc::min {*}$early]] \
    [ns [tcl::mathfunc::max {*}$late]]
}

# Worst slack through each port
# A port that reaches no timing arc (an unused input) has no slack, whatever the timer reads
# at its pin.
set worst {}
set iterator [[sta::top_instance] pin_iterator]
while {[$iterator has_next]} {
  set pin [$iterator next]
  set direction [sta::pin_direction $pin]
  if {$direction ni {input output}} {
    continue
  }
  set name [get_full_name $pin]
  set vertex [lindex [$pin vertices] 0]
  set edges [expr {$direction eq "input" ? [$vertex out_edge_iterator] : [$vertex in_edge_iterator]}]
  set connected [$edges has_next]
  $edges finish
  set slacks {}
  foreach side {max min} {
    set slack [get_property $pin slack_$side]
    if {!$connected || ![string is double -strict $slack] || abs($slack) > 1e6} {
      lappend slacks inf
      continue
    }
    lappend slacks [format %.6f $slack]
    set key $direction,$side
    if {![dict exists $clock_pins $pin]
        && (![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0])} {
      dict set worst $key [list $slack $name]
    }
  }
  if {[dict exists $clock_pins $pin]} {
    set direction clock
  }
  emit port $name $direction {*}$slacks
}
$iterator finish
close $out

# The worst path at an input and at an output on each side, to show how the budgets stand
# against the clock
set paths [file rootname $::env(PORT_SDC_OUT)].paths.rpt
file delete $paths
dict for {key found} $worst {
  lassign [split $key ,] direction side
  set where [expr {$direction eq "input" ? "-from" : "-to"}]
  report_checks -path_delay $side $where [get_ports [lindex $found 1]] -format full_clock_expanded \
    -digits 4 >> $paths
}

# Paths of the ports named in PORT_REPORT, when set
if {[info exists ::env(PORT_REPORT)]} {
  foreach name $::env(PORT_REPORT) {
    set port [get_ports $name]
    set where [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      report_checks -path_delay $side $where $port -format full_clock_expanded -fields {slew cap} \
        -digits 4 >> $paths
    }
  }
}
