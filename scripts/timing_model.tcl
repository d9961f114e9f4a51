# Port slacks of a block's Liberty model as the one instance of a wrapper, under the block's SDC
#
# Run as openroad -exit with KIT_DIR, MODEL_CORNER (ss, ff or tt), MODEL_LIB, MODEL_LEF, MODEL_SDC,
# MODEL_ARRIVALS (port_timing.tcl's table of the same corner) and MODEL_OUT (a TSV file) set.

foreach name {KIT_DIR MODEL_CORNER MODEL_LIB MODEL_LEF MODEL_SDC MODEL_ARRIVALS MODEL_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set corner $::env(MODEL_CORNER)
set kit_dir $::env(KIT_DIR)
set process [dict get {ss SS ff FF tt TT} $corner]

# The SDC's driving cell comes from the kit, the block from its model and abstract.
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
read_lef $::env(MODEL_LEF)
read_liberty [glob $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib*]
read_liberty $::env(MODEL_LIB)
set cells [get_lib_cells -quiet */[file rootname [file tail $::env(MODEL_LEF)]]]
if {[llength $cells] != 1} {
  puts "FAIL: $::env(MODEL_LIB) does not hold exactly one cell of the abstract's name"
  exit 1
}
set cell [lindex $cells 0]
set block [get_name $cell]

# Wrapper with one port for each of the model's
set declarations {}
set connections {}
set names {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set direction [sta::liberty_port_direction $port]
  if {$direction ni {input output}} {
    continue
  }
  set name [get_name $port]
  set range ""
  if {[$port is_bus]} {
    set members [$port member_iterator]
    set bits {}
    while {[$members has_next]} {
      lappend bits [get_name [$members next]]
    }
    $members finish
    regexp {\[(\d+)\]$} [lindex $bits 0] -> first
    regexp {\[(\d+)\]$} [lindex $bits end] -> last
    set range "\[$first:$last\] "
  }
  lappend declarations "  $direction $range$name;"
  lappend connections ".$name\($name\)"
  lappend names $name
}
$ports finish
set run_dir [file dirname $::env(MODEL_OUT)]
file mkdir $run_dir
set wrapper $run_dir/${block}_wrapper.v
set channel [open $wrapper w]
puts $channel "module ${block}_wrapper ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $block u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design ${block}_wrapper

# Budgets
# The SDC counts its port budgets from the mean clock arrival of the block's registers, which a
# model has none of, so at_mean_arrival gives each budget the bare clock. Every budget is moved by
# the arrival of the reference register that the layout's own session chose, its late arrival
# for a late budget and its early arrival for an early one, as the timer counts them at the
# layout: later for an input, earlier for an output.
set references {}
set channel [open $::env(MODEL_ARRIVALS)]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "reference"} {
    dict set references [lindex $fields 1] [list [lindex $fields 3] [lindex $fields 4]]
  }
}
close $channel
if {![dict size $references]} {
  puts "FAIL: no reference arrival in $::env(MODEL_ARRIVALS)"
  exit 1
}

proc rebased {command args} {
  set clock ""
  set side ""
  set value ""
  set rest {}
  for {set at 0} {$at < [llength $args]} {incr at} {
    set word [lindex $args $at]
    switch -- $word {
      -clock { set clock [lindex $args [incr at]] }
      -reference_pin { error "$command: a reference pin in the wrapper ([lindex $args $at+1])" }
      -max - -min { set side $word }
      default {
        if {$value eq "" && [string is double -strict $word]} {
          set value $word
        } else {
          lappend rest $word
        }
      }
    }
  }
  set name [get_name [get_clocks $clock]]
  if {![dict exists $::references $name] || $side eq ""} {
    error "$command: no reference arrival of $name, or no -max or -min, in: $args"
  }
  # Arrivals in ns, budgets in the SDC's ps
  lassign [dict get $::references $name] early late
  set shift [expr {1000.0 * ($side eq "-max" ? $late : $early)}]
  if {$command eq "set_output_delay"} {
    set shift [expr {-$shift}]
  }
  ::model::$command -clock $clock $side [expr {$value + $shift}] {*}$rest
}
namespace eval ::model {}
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::model::$command
  interp alias {} ::$command {} rebased $command
}

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(MODEL_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
set_cmd_units -time ns -capacitance fF

# Worst slack through each port
set clock_pins {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    dict set clock_pins $pin 1
  }
}
set out [open $::env(MODEL_OUT) w]
puts $out "corner\t$corner"
set iterator [[sta::top_instance] pin_iterator]
while {[$iterator has_next]} {
  set pin [$iterator next]
  set direction [sta::pin_direction $pin]
  if {$direction ni {input output}} {
    continue
  }
  set slacks {}
  foreach side {max min} {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      lappend slacks inf
    } else {
      lappend slacks [format %.6f $slack]
    }
  }
  if {[dict exists $clock_pins $pin]} {
    set direction clock
  }
  puts $out "port\t[get_full_name $pin]\t$direction\t[join $slacks \t]"
}
$iterator finish
close $out

# Paths of the ports named in MODEL_REPORT, when set
if {[info exists ::env(MODEL_REPORT)]} {
  set paths [file rootname $::env(MODEL_OUT)].paths.rpt
  file delete $paths
  foreach name $::env(MODEL_REPORT) {
    set port [get_ports $name]
    set where [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      report_checks -path_delay $side $where $port -format full_clock_expanded -fields {slew cap} \
        -digits 4 >> $paths
    }
  }
}
