# zs_slice clock tree and timing repair at both corners

source flow/slice/settings.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/reports.tcl
source flow/common/clock.tcl

stage::open_database $::env(FLOW_IN) {ss ff} $func_sdc $dont_use_cells
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $route_clock_layer_min-$route_layer_max
set_global_routing_layer_adjustment $route_layer_min-$route_layer_max $route_adjustment
# The kit's clock wire value (51 ohm/um) is far above the M5 that the trunks are routed on.
set_wire_rc -clock -layer $cts_wire_layer

# Macro clock pins off the tree
# The tree builder would balance the macros against the registers. They are taken off the clock
# net here and tapped earlier on the register tree below, so that their input hold is met by the
# clock rather than by delay cells.
set macro_clock_pins [clock::detach_pins $macro_master $macro_clock_pin_names]
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the tree"

# Tree
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -max_skew $cts_max_skew -max_slew $cts_max_slew
estimate_parasitics -placement

# Macro clock pins on an earlier tap
set ::clock_tree_built 1
clock::attach_early $macro_clock_pins clk $macro_clock_corner $macro_clock_advance $macro_tap_window \
  $macro_clock_buffer 6
estimate_parasitics -placement
file mkdir $stage::out/reports
clock::report_macro_taps $macro_clock_pins clk $stage::out/reports/cts.macro_taps.rpt

# Port budgets after the tree
# The constraints measure the port budgets from the registers' mean clock arrival once the tree
# exists, so they are read again now.
source $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair at SS and FF
# The tree is kept as built. Repairs would otherwise move register clocks by tens of ps, which
# spreads the port registers and undoes the macros' advance.
set_dont_touch [get_cells [clock::tree_cells clk]]
repair_timing -setup -setup_margin $cts_setup_margin

# Setup repair resizes registers and so moves their mean arrival, which the macro taps follow.
clock::correct_taps clk $macro_clock_corner $macro_clock_advance $macro_tap_window 6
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
