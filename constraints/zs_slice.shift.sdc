# zs_slice scan shift mode (times in ps, loads in fF)

# Scan clock
# The tester drives the clock pin with the 10 ns shift clock.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
# Shift holds test_mode and scan_en high, which opens every clock gate and selects the scan input
# of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macro has a typical view only, so its delays get twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Outside driver and load
if {![info exists ::slice_views_without_driver]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ports, half of the shift period
set timed_inputs [get_ports {quad_* load_* flush_req_* tile_* rst_n scan_in*}]
set_input_delay {*}$outside -max 5000 $timed_inputs
set_input_delay {*}$outside -min 0 $timed_inputs
set timed_outputs [all_outputs]
set_output_delay {*}$outside -max 5000 $timed_outputs
set_output_delay {*}$outside -min 0 $timed_outputs
