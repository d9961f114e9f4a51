# zs_slice routing, fillers and the routed timing

source flow/slice/settings.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/reports.tcl
source flow/common/clock.tcl
# The repair on routed, extracted wires is the place-and-route tool's own step, defined in
# the file that FLOW_ROUTE_STEPS names.
if {![info exists ::env(FLOW_ROUTE_STEPS)] || $::env(FLOW_ROUTE_STEPS) eq ""} {
  error "route: FLOW_ROUTE_STEPS names no file for the routed repair"
}
source $::env(FLOW_ROUTE_STEPS)
source flow/common/vias.tcl
source flow/common/signoff_rc.tcl

# The tree is built, so the port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
stage::open_database $::env(FLOW_IN) {ss ff} $func_sdc $dont_use_cells
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $cts_wire_layer
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $route_clock_layer_min-$route_layer_max
set_global_routing_layer_adjustment $route_layer_min-$route_layer_max $route_adjustment

# Global route
global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $stage::out/reports/congestion.rpt
estimate_parasitics -global_routing

# Repair on global routes
# scan_en and test_mode are held by case analysis, under which the timer gives their nets no
# slew, so their trees are repaired with the case lifted and the constraints are read again.
# Later repairs would see no slew there either, so the trees are then held as repaired.
set case_ports [list $scan_enable_port test_mode]
global_route -start_incremental
unset_case_analysis [get_ports $case_ports]
repair_design
foreach port $case_ports {
  set_dont_touch [get_cells -quiet [clock::tree_cells $port {^BUF}]]
}
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin

detailed_placement
global_route -end_incremental -congestion_report_file $stage::out/reports/congestion_repair.rpt
estimate_parasitics -global_routing
reports::timing groute
reports::hold groute

# Detailed route
detailed_route -bottom_routing_layer $route_layer_min -top_routing_layer $route_layer_max \
  -output_drc $stage::out/reports/route_drc.rpt -droute_end_iter $route_end_iteration

# Repair on the sign-off extraction
# The rounds come before the shift mode's repair, because constraints read on top of another
# mode's add to them: after it, the shift mode's scan output budgets stay and read -4.8 ns.
# Hold keeps the 6 ps that a slice copy loses in flat timing at the top.
set route_signoff_rounds 2
set route_signoff_setup_aim 5
set route_signoff_hold_aim 6
signoff_rc::repair $design $route_signoff_rounds $route_signoff_setup_aim $route_signoff_hold_aim \
  $func_sdc $kit::dir/rcx_patterns.rules

# Shift mode hold
# Shift gives the data and scan inputs no minimum delay, where the functional mode gives them
# 20 ps, so their hold is repaired once more under the shift constraints, on extracted wires
# because global-route estimates read these short input paths about 5 ps worse. The
# functional constraints are then read again and replace them.
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $case_ports]
route::repair_on_extracted $route_shift_hold_margin $kit::dir/rcx_patterns.rules \
  $route_layer_min $route_layer_max
read_sdc $func_sdc
set_propagated_clock [all_clocks]

check_antennas

# Supply via pads over the macros: pdngen makes them as tall as the macros' 0.096 um M4 bars,
# and they are cut to three M4 widths, 0.072 um (flow/common/vias.tcl).
if {[vias::trim_macro_pads $macro_master M4 0.096 0.072] == 0} {
  error "route: no supply via over $macro_master was trimmed"
}

# Fillers
filler_placement $filler_cells
global_connect
check_placement

stage::save $design route

# Timing on the sign-off extraction, whose SPEF the views and flat timing read
signoff_rc::read $design.route $stage::out/$design.route.def
read_sdc $func_sdc
set_propagated_clock [all_clocks]
reports::timing route
reports::hold route
reports::clock route
reports::cells route

# Shift mode hold on extracted wires
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
reports::hold route_shift
