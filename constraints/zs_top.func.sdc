# zs_top functional mode (times in ps, loads in fF)

# Core clock
create_clock -name clk -period 690 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 20 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Test controls
# Functional operation holds test_mode and scan_en low, so clock gates run on their enables and
# every scan flop takes D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Quad ports
set quad_inputs [get_ports {qin*_valid qin*_depth* qin*_cover* qin*_pos* qin*_draw* qin*_mark}]
set_input_delay {*}$clk_outside -max 280 $quad_inputs
set_input_delay {*}$clk_outside -min 0 $quad_inputs
set_output_delay {*}$clk_outside -max 280 [get_ports qin*_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports qin*_ready]

# Tile load stream
set load_inputs [get_ports {load_valid load_data*}]
set_input_delay {*}$clk_outside -max 345 $load_inputs
set_input_delay {*}$clk_outside -min 0 $load_inputs
set_output_delay {*}$clk_outside -max 345 [get_ports load_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports load_ready]

# Pass masks
set pass_outputs [get_ports {pass*_valid pass*_mask* pass*_tag*}]
set_output_delay {*}$clk_outside -max 310 $pass_outputs
set_output_delay {*}$clk_outside -min 0 $pass_outputs

# Tile flush stream
set flush_outputs [get_ports {flush_valid flush_data*}]
set_output_delay {*}$clk_outside -max 345 $flush_outputs
set_output_delay {*}$clk_outside -min 0 $flush_outputs
set_input_delay {*}$clk_outside -max 345 [get_ports flush_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports flush_ready]

# Register port, half of the reg_clk period
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$reg_outside -max 5000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_outside -max 5000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# Scan ports
# Outside the tester the scan inputs are tied low and nothing samples the scan outputs, which
# in functional operation only show the last flop of each chain. The inputs are held at 0. The
# outputs get no outside budget but a bound of two clk periods from their last flop, because
# chains 0 to 3 leave u_slice7 late in the cycle and then cross the whole column to their north
# pins.
set_case_analysis 0 [get_ports scan_in*]

# Scan links between slices
# Chains 0 to 3 run from each slice's scan_out to the next slice's scan_in, across the slice from
# its east edge back to the west edge of the next. With scan_en held low, a slice's scan_in only
# reaches the scan input of its chain's first flop (held by the slice's floorplan check), so
# nothing that arrives there is captured in this mode. The links are timed in shift mode.
set_false_path -to [get_pins u_slice*/scan_in*]
set_max_delay 1380 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Resets
# rst_n and reg_rst_n are asserted asynchronously. Each reaches the clear pins of the synchronizer
# of its own domain and the data input of a plain synchronizer in the other. Through the clear-to-
# output arcs, rst_n also reaches the root of the distributed reset, and it gates qinK_ready,
# load_ready, passK_valid and flush_valid directly, with the acceptance logic behind them. A bound
# of one clk period keeps that spread within a cycle. On the gated outputs it counts with their
# output budgets, so the logic outside sees them low at every edge one period after the fall. The
# synchronizers' second stages stand in for a removal check.
set_max_delay 690 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 690 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Register port crossing
# clk and reg_clk are asynchronous. Requests, acknowledges and resets cross as levels through
# two-stage synchronizers and the address and data beside them are held until the far side has
# seen the level, so every crossing path needs only a bound of one clk period, shorter than the
# synchronizer latency, and no hold check.
set_max_delay 690 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 690 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
