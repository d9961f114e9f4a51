# zs_top placement

source flow/top/settings.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl
source flow/top/scan.tcl

# Floorplan with the slices' timing views
read_db $::env(FLOW_IN)
kit::liberty {ss ff}
read_liberty -corner ss $::env(SLICE_LIB_SS)
read_liberty -corner ff $::env(SLICE_LIB_FF)
read_sdc $func_sdc
kit::parasitics
stage::hook
set_dont_use $place_dont_use
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $route_clock_layer_min-$route_layer_max
set_global_routing_layer_adjustment $route_layer_min-$route_layer_max $route_adjustment

# First placement
global_placement -timing_driven -density $place_density

# Scan chains
set lengths [top_scan::stitch $scan_chains $scan_in_port $scan_out_port \
  $scan_sync_first_stage $scan_column_width $::env(FLOW_OUT)/$design.chains]
puts "place: scan chain lengths by chain $lengths"

# Port buffers and electrical repair
# scan_en is under case analysis in functional mode, and only -case_ports gives it a tree.
estimate_parasitics -placement
buffer_ports
# buffer_ports leaves a port whose net reaches only slice pins (the scan inputs of the first
# slice) without a buffer; each such port gets one here, so that no slice pin is wired to a port.
set block [ord::get_db_block]
set macro_port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} continue
  set on_macros 1
  foreach iterm $iterms {
    if {![[[$iterm getInst] getMaster] isBlock]} { set on_macros 0; break }
  }
  if {!$on_macros} continue
  set port [$bterm getName]
  set buffer [insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name port_buffer -net_name port_net]
  puts "place: port buffer [get_full_name $buffer] on $port ([$bterm getIoType])"
  incr macro_port_buffers
}
puts "place: $macro_port_buffers port buffers inserted on ports wired only to slice pins"
# Every port keeps a buffer: timing repair removes buffers that it finds needless, and an
# earlier run lost the buffers of two inputs that way, leaving them wired straight to logic.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {^BUFx} [[$inst getMaster] getName]]} continue
  $inst setDoNotTouch 1
  incr port_buffers
}
puts "place: $port_buffers port buffers held"

# Port buffers at their pins
# The chip times the top through its Liberty model, which gives each port one lumped pin
# capacitance. The placer had pulled the port buffers toward their logic, up to 149 um from the
# pin, and repairs had put hold and repair buffers on the port nets, so that the model's input
# pins read up to 17.8 fF, whose lumped load the chip's driver sees more slowly than the routed
# net: port slacks read up to 13.6 ps apart from the layout's. Each port buffer is moved to its
# pin, legalized there and then fixed, and its port net is held, so that repairs buffer behind
# it and the port net stays a short stub. The held net also keeps repairs from removing the
# buffer, so the buffer itself is freed again and may be sized: at the pin it drives the whole
# route to its logic (flush_ready's reaches 525 flops).
set core [$block getCoreArea]
set moved {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {^BUFx} [[$inst getMaster] getName]] || ![$inst isDoNotTouch]} continue
  set pin [$bterm getBBox]
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set x [expr {min(max(([$pin xMin] + [$pin xMax] - $width) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax] - $height) / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  $net setDoNotTouch 1
  lappend moved $inst
}
detailed_placement
set farthest 0
foreach inst $moved {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 0
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![$net isDoNotTouch] || [llength [$net getITerms]] != 1} continue
  set pin [$bterm getBBox]
  set box [[[lindex [$net getITerms] 0] getInst] getBBox]
  set gap [expr {abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2.0)
    + abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2.0)}]
  set farthest [expr {max($farthest, $gap / [$block getDbUnitsPerMicron])}]
}
puts [format "place: %d port buffers fixed at their pins, the farthest %.2f um from its pin" [llength $moved] $farthest]
repair_design -case_ports

# Legal placement
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement

# Setup repair at SS
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
reports::timing place
reports::cells place

# Global route of the placed top
set congestion_file $::env(FLOW_OUT)/reports/congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $congestion_file

# Overflow in the west strip, west of the slice column, from the congestion report
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_x 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set column_x [expr {min($column_x, [[$inst getBBox] xMin] / double($dbu))}]
  }
}
set edges 0
set overflow 0
set all_edges 0
set all_overflow 0
set handle [open $congestion_file]
while {[gets $handle line] >= 0} {
  if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
    set excess [expr {$usage - $capacity}]
  } elseif {[regexp {bbox = \(([\d.]+), [\d.]+\) - \(([\d.]+),} $line -> x0 x1]} {
    incr all_edges
    incr all_overflow $excess
    if {$x1 <= $column_x} {
      incr edges
      incr overflow $excess
    }
  }
}
close $handle
puts "place: west strip congestion: $edges of $all_edges congested gcells, overflow $overflow of $all_overflow tracks"

stage::save $design place
