# zs_top clock trees and timing repair at both corners

source flow/top/settings.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/reports.tcl
source flow/common/clock.tcl
source flow/common/scan.tcl
source flow/top/scan.tcl

# Placed top with the slices' timing views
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
# The kit's clock wire value (51 ohm/um) is far above the M5 that the trunks are routed on.
set_wire_rc -clock -layer $cts_wire_layer

# Trees of clk and reg_clk
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -max_skew $cts_max_skew -max_slew $cts_max_slew

# Clock root buffers at their pins
# The chip drives each clock pin of the top's Liberty model, which gives the pin the port net's
# whole capacitance as one lump. The tree builder puts a root buffer where its sinks are, which
# left reg_clk's 105 um from its pin: the model's reg_clk arcs then read about 3 ps later at FF
# than the layout. A clock port whose first cell stands more than 5 um from its pin gets a root
# buffer there, which the tree's other cells then hang from.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach port {clk reg_clk} {
  set bterm [$block findBTerm $port]
  set pin [$bterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set far 0
  foreach iterm [[$bterm getNet] getITerms] {
    set box [[$iterm getInst] getBBox]
    set gap [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)) / double($dbu)}]
    set far [expr {max($far, $gap)}]
  }
  if {$far <= 5} {
    puts [format "cts: %s's root stands %.2f um from its pin" $port $far]
    continue
  }
  set buffer [insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell $cts_root_buffer \
    -buffer_name clock_port_buffer -net_name clock_port_net]
  set inst [$block findInst [get_full_name $buffer]]
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set x [expr {min(max($px - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($py - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  puts [format "cts: %s's root stood %.2f um from its pin; %s added at the pin" $port $far [get_full_name $buffer]]
}
detailed_placement

# Scan chains in the order of the tree's leaves
top_scan::restitch [file dirname $::env(FLOW_IN)]/$design.chains $stage::out/$design.chains \
  $scan_sync_first_stage $scan_column_width
estimate_parasitics -placement

# Port budgets after the tree
# The constraints measure the port budgets from the registers' mean clock arrival once the tree
# exists, so they are read again now.
set ::clock_tree_built 1
source $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair at SS and FF
# The trees are kept as built, so that repairs do not spread the port registers' arrivals.
set_dont_touch [get_cells [concat [clock::tree_cells clk] [clock::tree_cells reg_clk]]]
repair_timing -setup -setup_margin $cts_setup_margin
set cells_before [clock::instance_names]
repair_timing -hold -hold_margin $cts_hold_margin
set hold_cells [clock::new_buffers $cells_before]
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
reports::timing cts
reports::hold cts
reports::clock cts
reports::cells cts
set channel [open $stage::out/reports/cts.hold_cells.rpt w]
puts $channel "hold_buffers [llength $hold_cells]"
close $channel
puts "cts: [llength $hold_cells] hold buffers"

stage::save $design cts
