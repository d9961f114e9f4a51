# zs_top routing and the functional repairs

source flow/top/settings.tcl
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
source flow/top/route_open.tcl

# Global route
file mkdir $stage::out/reports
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
# Hold repair pads only the ends that miss the margin. Keeping slack in hand at the rest added
# about 7,400 delay cells for 191 failing ends, and the crowding took setup slack elsewhere.
repair_timing -hold -hold_margin $route_hold_margin -hold_missed_only

detailed_placement
global_route -end_incremental -congestion_report_file $stage::out/reports/congestion_repair.rpt
estimate_parasitics -global_routing
reports::timing groute
reports::hold groute

# Detailed route
detailed_route -bottom_routing_layer $route_layer_min -top_routing_layer $route_layer_max \
  -output_drc $stage::out/reports/route_drc.rpt -droute_end_iter $route_end_iteration

# Port budgets on the routed wires
# The constraints count port budgets from the register whose clock arrival is nearest the mean
# (at_mean_arrival), chosen when they are read. Read at the start of this stage, without wires,
# the choice let the repair below end run 8 at +0.9 ps setup and +8.2 ps hold, where a session
# that read the routed wires first measured -29 ps on a qin0_depth input path at SS and -13 ps
# hold on pass1_mask[0] at FF, within 4 ps of the sign-off command. So the constraints are read
# again on the extracted wires before the repair, as the sign-off command reads them.
# The repairs below aim route_setup_margin past the constraints' setup uncertainty on clk, since
# on run 8 the sign-off command's own extraction read up to 4 ps less slack than this stage's.
extract_parasitics -ext_model_file $kit::dir/rcx_patterns.rules
write_spef $stage::out/$design.droute.spef
read_spef $stage::out/$design.droute.spef
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup [expr {$func_clk_setup_uncertainty + $route_setup_margin}] [get_clocks clk]

# Functional repair on extracted wires
# Setup, hold and limits, routed round by round. Global-route estimates read the short input
# paths better than the extracted wires do: without this step the routed top missed hold by up
# to 11.6 ps on data inputs. The hold margin is 8 ps, since on one such path sign-off read 5 ps
# less hold slack than this stage. The port paths miss setup narrowly, so every gain is kept.
route::repair_on_extracted 8 $kit::dir/rcx_patterns.rules $route_layer_min $route_layer_max all
# The repair ends on its own working wires: on a full extraction after it, run 8's data outputs
# (pass1_mask, flush_data) missed hold at FF by up to 13 ps. A second call starts from a full
# extraction and weighs those misses against setup, still under the functional constraints alone.
route::repair_on_extracted 8 $kit::dir/rcx_patterns.rules $route_layer_min $route_layer_max all

# Repair on the sign-off extraction
# The hold aim is the ECO's. Setup aims 3 ps past the ECO's 5 ps, because this session, with
# both corners loaded, read the worst output path of run 13 2.2 ps better than the ECO's session
# at SS alone, whose reference register for the port budgets differs.
set route_signoff_rounds 3
set route_signoff_setup_aim 8
set route_signoff_hold_aim 8
signoff_rc::repair $design $route_signoff_rounds $route_signoff_setup_aim $route_signoff_hold_aim \
  $func_sdc $kit::dir/rcx_patterns.rules

stage::save $design route_func
