# zs_slice routing and the functional repairs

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
source flow/common/signoff_rc.tcl

set route_sdc $func_sdc
source flow/slice/route_open.tcl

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
# Hold keeps the 6 ps that a slice copy loses in flat timing at the top.
set route_signoff_rounds 2
set route_signoff_setup_aim 5
set route_signoff_hold_aim 6
signoff_rc::repair $design $route_signoff_rounds $route_signoff_setup_aim $route_signoff_hold_aim \
  $func_sdc $kit::dir/rcx_patterns.rules

stage::save $design route_func
