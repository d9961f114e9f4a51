# zs_top scan shift mode (times in ps, loads in fF)

# Scan clocks
# The tester drives both clock pins with the 10 ns shift clock.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 20 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Test controls
# Shift holds test_mode and scan_en high, which opens every clock gate, passes the reset pins
# around their synchronizers and selects the scan input of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Resets
# The tester holds both resets inactive while it shifts, and test_mode passes them around
# their synchronizers, where they would otherwise be timed as data between the two domains.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Outside driver and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
# Port budgets count from the register nearest the mean clock arrival of the top's registers; the
# slices are blocks here, outside that mean. Flat timing links the slices' registers into the
# design and sets flat_port_reference, whose procedure of that name leaves them out again, so
# that the flat design is timed against the same budgets.
if {[info exists ::flat_port_reference]} {
  set clk_outside [flat_port_reference clk]
  set reg_outside [flat_port_reference reg_clk]
} else {
  set clk_outside [at_mean_arrival clk]
  set reg_outside [at_mean_arrival reg_clk]
}

# Ports of the clk domain, half of the shift period
set clk_inputs [get_ports {qin*_valid qin*_depth* qin*_cover* qin*_pos* qin*_draw* qin*_mark load_valid load_data* flush_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$clk_outside -max 5000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set clk_outputs [get_ports {qin*_ready load_ready pass* flush_valid flush_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$clk_outside -max 5000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# Ports of the reg_clk domain, half of the shift period
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata* scan_in[5]}]
set_input_delay {*}$reg_outside -max 5000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata* scan_out[5]}]
set_output_delay {*}$reg_outside -max 5000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# Register port crossing
# Each chain stays in one clock domain, so the only paths between clk and reg_clk are the
# functional crossings, which shift does not capture. They keep the functional bound of one
# clk period and no hold check, as the two trees are not balanced against each other.
set_max_delay 690 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 690 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
