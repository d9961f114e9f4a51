# zs_slice antenna check, supply vias, fillers, and the routed timing on the sign-off extraction

source flow/slice/settings.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/reports.tcl
source flow/common/vias.tcl
source flow/common/signoff_rc.tcl

set route_sdc $func_sdc
source flow/slice/route_open.tcl

check_antennas

# Supply via pads over the macros: pdngen makes them as tall as the macros' 0.096 um M4 bars,
# and they are cut to three M4 widths, 0.072 um (flow/common/vias.tcl).
if {[vias::trim_macro_pads $macro_master M4 0.096 0.072] == 0} {
  error "route: no supply via over $macro_master was trimmed"
}

# Fillers
filler_placement $filler_cells
global_connect
check_placement

stage::save $design route

# Timing on the sign-off extraction, whose SPEF the views and flat timing read
signoff_rc::read $design.route $stage::out/$design.route.def
read_sdc $func_sdc
set_propagated_clock [all_clocks]
reports::timing route
reports::hold route
reports::clock route
reports::cells route
