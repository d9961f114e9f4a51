# zs_top antenna check, fillers, and the routed timing on the sign-off extraction

source flow/top/settings.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/reports.tcl
source flow/common/clock.tcl
source flow/common/signoff_rc.tcl

set route_sdc $func_sdc
source flow/top/route_open.tcl

check_antennas

# Fillers: decoupling cells first, then the small fillers (spacer_cells in the settings)
filler_placement $spacer_cells
global_connect
check_placement

stage::save $design route
write_verilog $stage::out/$design.route.v

# Timing on the sign-off extraction
# The kit has one set of extraction rules, so one SPEF serves every corner.
signoff_rc::read $design.route $stage::out/$design.route.def
read_sdc $func_sdc
set_propagated_clock [all_clocks]
reports::timing route
reports::hold route
reports::clock route
reports::cells route
