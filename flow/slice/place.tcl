# zs_slice placement

source flow/slice/settings.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl

stage::open_database $::env(FLOW_IN) {ss ff} $func_sdc $dont_use_cells
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $route_clock_layer_min-$route_layer_max
set_global_routing_layer_adjustment $route_layer_min-$route_layer_max $route_adjustment

# First placement
global_placement -timing_driven -density $place_density

# Scan chains
set lengths [scan::stitch [scan::flops] $scan_chains $scan_in_port $scan_out_port \
  $scan_sync_first_stage $scan_column_width $::env(FLOW_OUT)/$design.chains]
puts "place: scan chains of [join $lengths {, }] flops"

# Port buffers and electrical repair
# scan_en is under case analysis in functional mode, and only -case_ports gives it a tree.
estimate_parasitics -placement
buffer_ports
repair_design -case_ports

# Legal placement
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement

# Setup repair at SS
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
reports::timing place
reports::cells place

# Global route of the placed floorplan
global_route -allow_congestion -verbose -congestion_report_file $::env(FLOW_OUT)/reports/congestion.rpt

stage::save $design place
