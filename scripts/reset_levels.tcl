# Flat word-level netlist of the RTL for the reset level check (yosys -c)
yosys read_verilog -lib $::env(RESET_LEVELS_CELLS)
yosys read_slang --top $::env(RESET_LEVELS_TOP) -f $::env(RESET_LEVELS_FILES)
yosys hierarchy -check -top $::env(RESET_LEVELS_TOP)
yosys proc
yosys flatten
# Constant selects, such as a synchronizer's reset tied low, leave no mux in front of a flop
yosys opt_clean
yosys opt_expr
yosys opt_clean
yosys stat
yosys write_json $::env(RESET_LEVELS_NETLIST)
