# zs_top shift-mode hold repair on the routed wires, under the shift constraints alone

source flow/top/settings.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/reports.tcl
source flow/common/clock.tcl
source flow/common/shift_paths.tcl
if {![info exists ::env(FLOW_ROUTE_STEPS)] || $::env(FLOW_ROUTE_STEPS) eq ""} {
  error "route: FLOW_ROUTE_STEPS names no file for the routed repair"
}
source $::env(FLOW_ROUTE_STEPS)
source flow/common/signoff_rc.tcl

# A session of its own, since the functional mode's case analysis on scan_in, its false paths to
# the slices' scan inputs and its hold exclusion on scan_out would stay under constraints read
# on top of it.
set route_sdc $shift_sdc
source flow/top/route_open.tcl
unset_case_analysis [get_ports [list $scan_enable_port test_mode]]

# Scan paths only
# The data inputs and outputs are left out: both modes give them a minimum delay of 0 from the
# same reference register, the functional repair has served them, and this repair, under a 10 ns
# shift clock, pads them without regard to the functional setup. With the case lifted, the data
# inputs' budgets count from another reference register, so their paths were padded again:
# qin3_mark to qin_ready got three more delay cells, and sign-off then read 55 ps of hold slack
# there in both modes where setup missed by 140 ps. On the data outputs, run 8 read the same hold
# slack at FF in both modes (flush_data[42] +41.5 ps, pass1_mask[0] +39.8 ps), behind four delay
# cells placed after the flush output multiplexer, where they also delay its select, and
# flush_data[42] missed setup by 77 ps at SS.
set shift_data_inputs {}
foreach port [all_inputs] {
  if {![regexp {^(scan_in|clk$|reg_clk$)} [get_full_name $port]]} { lappend shift_data_inputs $port }
}
set shift_data_outputs {}
foreach port [all_outputs] {
  if {![regexp {^scan_out} [get_full_name $port]]} { lappend shift_data_outputs $port }
}
set_false_path -hold -from $shift_data_inputs
set_false_path -hold -to $shift_data_outputs

# Every scan input, link between slices and scan output must be timed
shift_paths::require_hold from [get_ports ${scan_in_port}*] "scan inputs"
shift_paths::require_hold to [get_pins u_slice*/${scan_in_port}*] "slice scan inputs"
shift_paths::require_hold to [get_ports ${scan_out_port}*] "scan outputs"

route::repair_on_extracted $route_shift_hold_margin $kit::dir/rcx_patterns.rules \
  $route_layer_min $route_layer_max

# Shift-mode hold on the sign-off extraction, under the whole shift constraints
unset_path_exceptions -hold -from $shift_data_inputs
unset_path_exceptions -hold -to $shift_data_outputs
signoff_rc::read $design.route_shift
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
reports::hold route_shift

stage::save $design route_shift
