# zs_slice functional mode (times in ps, loads in fF)

# Core clock
create_clock -name clk -period 690 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
# Functional operation holds test_mode and scan_en low, so clock gates run on their enables and
# every scan flop takes D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macro has a typical view only, so its delays get twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Outside driver and load
# The slice's timing views are written with slice_views_without_driver set, because the timing
# model would otherwise add the driver's delay to every input arc and hide hold at the top.
if {![info exists ::slice_views_without_driver]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Port budgets
# The top's feed registers stand beside the west edge and its capture registers beside the east
# edge. An input leaves a feed register about 100 ps after the edge at SS (scan flop, derated)
# and crosses a short wire, so it is given until 25% of the period. An output must reach a capture
# register and its setup, so it is needed by 70% of the period. The earliest input change is a
# feed register's clock to output at FF, about 20 ps.
set input_max [expr {0.25 * 690}]
set input_min 20
set output_max [expr {0.30 * 690}]
set output_min 0

# Quads
set quad_inputs [get_ports {quad_valid quad_bank quad_index* quad_cover* quad_depth* quad_state* quad_tag*}]
set_input_delay {*}$outside -max $input_max $quad_inputs
set_input_delay {*}$outside -min $input_min $quad_inputs

# Tile load
set load_inputs [get_ports {load_valid load_bank load_index* load_quarter* load_data*}]
set_input_delay {*}$outside -max $input_max $load_inputs
set_input_delay {*}$outside -min $input_min $load_inputs

# Flush requests
set request_inputs [get_ports {flush_req_valid flush_req_bank flush_req_index* flush_req_quarter*}]
set_input_delay {*}$outside -max $input_max $request_inputs
set_input_delay {*}$outside -min $input_min $request_inputs

# Tile commands
set tile_inputs [get_ports {tile_valid tile_op tile_bank tile_index* tile_value*}]
set_input_delay {*}$outside -max $input_max $tile_inputs
set_input_delay {*}$outside -min $input_min $tile_inputs

# Reset
# rst_n comes from a register of the top and is synchronous here.
set_input_delay {*}$outside -max $input_max [get_ports rst_n]
set_input_delay {*}$outside -min $input_min [get_ports rst_n]

# Pass masks
set pass_outputs [get_ports {pass_valid pass_mask* pass_tag*}]
set_output_delay {*}$outside -max $output_max $pass_outputs
set_output_delay {*}$outside -min $output_min $pass_outputs

# Flush data
set flush_outputs [get_ports {flush_valid flush_data* flush_written*}]
set_output_delay {*}$outside -max $output_max $flush_outputs
set_output_delay {*}$outside -min $output_min $flush_outputs

# Scan ports
# The chains run through the slice column from one slice to the next, so they keep the data budgets.
set_input_delay {*}$outside -max $input_max [get_ports scan_in*]
set_input_delay {*}$outside -min $input_min [get_ports scan_in*]
set_output_delay {*}$outside -max $output_max [get_ports scan_out*]
set_output_delay {*}$outside -min $output_min [get_ports scan_out*]
