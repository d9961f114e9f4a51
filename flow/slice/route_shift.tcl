# zs_slice shift-mode hold repair on the routed wires, under the shift constraints alone

source flow/slice/settings.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/reports.tcl
source flow/common/shift_paths.tcl
if {![info exists ::env(FLOW_ROUTE_STEPS)] || $::env(FLOW_ROUTE_STEPS) eq ""} {
  error "route: FLOW_ROUTE_STEPS names no file for the routed repair"
}
source $::env(FLOW_ROUTE_STEPS)
source flow/common/signoff_rc.tcl

# Shift gives the data and scan inputs no minimum delay, where the functional mode gives them
# 20 ps, so their hold is repaired once more, on extracted wires because global-route estimates
# read these short input paths about 5 ps worse. The session has the shift constraints alone,
# since constraints read on top of another mode's add to them.
set route_sdc $shift_sdc
source flow/slice/route_open.tcl
unset_case_analysis [get_ports [list $scan_enable_port test_mode]]

shift_paths::require_hold from [get_ports ${scan_in_port}*] "scan inputs"
shift_paths::require_hold to [get_ports ${scan_out_port}*] "scan outputs"

route::repair_on_extracted $route_shift_hold_margin $kit::dir/rcx_patterns.rules \
  $route_layer_min $route_layer_max

# Shift-mode hold on the sign-off extraction
signoff_rc::read $design.route_shift
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
reports::hold route_shift

stage::save $design route_shift
