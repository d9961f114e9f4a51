# zs_slice floorplan

source flow/slice/settings.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/pins.tcl

stage::open_netlist $design $::env(FLOW_IN) {ss ff} $func_sdc $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Scan flops
set swapped [scan::swap_flops $scan_enable_port]
set plain [scan::unswapped_flops]
if {[llength $plain]} {
  error "floorplan: flops without a scan twin: [lrange $plain 0 9]"
}
puts "floorplan: $swapped flops swapped to scan flops"

# Outline
# The core is sized on the cells and macros of the scan netlist, before taps.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set rows [expr {int(round($core_height / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_target / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit::dir/openRoad/make_tracks.tcl
puts [format "floorplan: core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $core_width $core_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Macro row
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {g_bank\[(\d+)\]\.g_data\[(\d+)\]\.} $name -> bank column]} {
    dict set macros data$column $bank $inst
  } elseif {[regexp {g_bank\[(\d+)\]\.u_flag\.} $name -> bank]} {
    dict set macros flag $bank $inst
  } else {
    error "floorplan: macro $name is neither a data nor a flag macro"
  }
}
foreach column $macro_columns {
  foreach bank {0 1} {
    if {![dict exists $macros $column $bank]} {
      error "floorplan: no bank $bank macro for $column"
    }
  }
}
if {[dict size $macros] != [llength $macro_columns]} {
  error "floorplan: macros for [dict keys $macros], expected $macro_columns"
}

set macro_lef [$db findMaster $macro_master]
set macro_width [expr {double([$macro_lef getWidth]) / $dbu}]
set macro_height [expr {double([$macro_lef getHeight]) / $dbu}]
set pair_width [expr {2 * $macro_width + $macro_channel}]
set row_length [expr {[llength $macro_columns] * $pair_width + ([llength $macro_columns] - 1) * $macro_pair_gap}]
set spare [expr {$core_width - $row_length}]
if {$spare < 4 * $macro_halo} {
  error "floorplan: the macro row ($row_length um) does not fit the core ($core_width um)"
}

# Corners on the common grid, counted from the die origin like the tracks
proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}
set row_x [snap [expr {$core_margin + $spare * $macro_west_share}] $macro_grid_x]
set row_y [snap [expr {$core_margin + ($core_height - $macro_height) / 2 + $macro_row_shift}] $macro_grid_y]

set pair 0
foreach column $macro_columns {
  set pair_x [expr {$row_x + $pair * ($pair_width + $macro_pair_gap)}]
  foreach bank {0 1} {
    set inst [dict get $macros $column $bank]
    set x [snap [expr {$pair_x + $bank * ($macro_width + $macro_channel)}] $macro_grid_x]
    place_macro -macro_name [$inst getName] -location [list $x $row_y] \
      -orientation [dict get $macro_orient $bank]
    $inst setPlacementStatus FIRM
  }
  incr pair
}

# Rows and taps
# Rows are cut a halo away from every macro, which keeps cells off the macros' edges.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source flow/slice/pdn.tcl

# Pins
pins::place $pin_file $pin_layers_horizontal $pin_layers_vertical $pin_edge_margin

# Routing layers
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $route_clock_layer_min-$route_layer_max

stage::save $design floorplan
