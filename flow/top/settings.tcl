# zs_top flow settings, by stage

set design zs_top
set func_sdc constraints/zs_top.func.sdc

# Floorplan
# The eight slices stand in one column, u_slice0 at the north, with plain channels between
# them. The die is 1.3 times as tall as wide and as tall as the column and the north band, so
# its width follows from the slice's height. The east strip has a fixed width and the west
# strip takes what is left.
set slice_master zs_slice
set slice_channel 10.8
# Least common multiple of the M4 and M6 track pitches (0.048 and 0.064 um)
set slice_track_grid 0.192
set north_band 32.4
# The east strip holds the flush FIFO (13 beats of 512 bits) beside the capture, merge and output
# registers. At 30 um its edge along the slices' outputs overflowed the global route by a third
# of its tracks, so it takes twice that from the west strip, which still has about 150 um.
set east_strip 60.48
set die_aspect 1.3
set core_margin 1.08
set site_name asap7sc7p5t
# Rows stop half a channel from each slice, so the channels stay free of cells, and 6.5 um short
# of the slices' pin edges. Each slice brings about 660 pins out on its west edge, 12 a micron
# on M4 and M6, and with rows 2.2 um from that edge the detailed route left over 13,000
# violations along it.
set slice_halo_x 6.48
set slice_halo_y [expr {$slice_channel / 2}]

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
# Rails on M1 and M2 and straps on M5 and M6 serve the strips. M7 straps join the slices' M6
# supply pins and the M8 and M9 mesh, which is fed at points on M9 for bumps on a 40 um pitch.
# The mesh keeps a 10 um pitch for each net, so every 16 um bump pad covers straps of its own net.
set pdn_rail_width 0.018
set pdn_m5_width 0.12
set pdn_m5_spacing 0.072
set pdn_m5_pitch 5.4
set pdn_m5_offset 0.3
set pdn_m6_width 0.288
set pdn_m6_spacing 0.096
set pdn_m6_pitch 5.4
set pdn_m6_offset 0.513
set pdn_m7_width 0.544
set pdn_m7_spacing 0.224
set pdn_m7_pitch 10.8
set pdn_m7_offset 2.0
set pdn_mesh_width 1.6
set pdn_mesh_spacing 3.4
set pdn_mesh_pitch 10.0
set pdn_mesh_offset 2.5
# V6 cuts at the default pitch break the deck's spacing rule, and V8 cuts its wire check.
set pdn_v6_cut_pitch {0.34 0.08}
set pdn_v8_cut_pitch 0.114
set bump_pitch 40.0
set bump_pad 16.0

# Pins
# West and east pins alternate between M4 and M6, north pins between M5 and M7.
set pin_file flow/pins/zs_top.pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_edge_margin 2.0

# Routing
# Top signals use M2 to M7, and M8 and M9 carry only power.
set route_layer_min M2
set route_layer_max M7
set route_clock_layer_min M4
set route_adjustment 0.25

# Placement
# The strips hold few cells for their area, so a moderate density keeps each unit near its
# pins and its slice without piling cells against the slice edges. Units are not held to
# regions: the netlist names only registers by their module, and repair buffers join no region,
# so fences parted each unit's logic and buffers from its registers.
set place_density 0.55
# Repairs keep to the cells that synthesis may use.
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Scan
# The top's own flops form chain 4 on clk and chain 5 on reg_clk, and chains 0 to 3 run through
# the slices in the RTL. A synchronizer's second stage follows its first in the chain.
set scan_chains {4 clk 5 reg_clk}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_sync_first_stage {*.stage1$*}
set scan_column_width 10.0

# Clock trees
# The slices are sinks whose insertion delay the tree builder reads from their timing views, so
# their clock pins are reached early by that much, and the top's registers come about 575 ps
# after the clock port at SS. The trees are SLVT on M5 wires, which took that latency 65 ps
# below an LVT tree, and with it the derates' share of every port path.
set cts_wire_layer M5
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set cts_root_buffer BUFx12_ASAP7_75t_SL
set cts_max_skew 25
set cts_max_slew 55
set cts_setup_margin 5
# Flat timing reads hold into a slice a few ps worse than its timing view does.
set cts_hold_margin 6

# Routing stage
set route_congestion_iterations 50
set route_setup_margin 5
# The functional constraints' setup uncertainty on clk, to which the routed repair adds its margin
set func_clk_setup_uncertainty 20
set route_hold_margin 4
set route_shift_hold_margin 2
set route_end_iteration 64
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
# Decoupling cells of 4 to 22 sites take the gaps first, and the 1- and 2-site fillers what is
# left. Run 10, filled with the small fillers alone, held 3.46 million spacer instances, about
# 97% of its instances, and its routed database took 1.07 GB. The sign-off command sizes the
# memory of each of its steps by the database, and at that size ran them one at a time.
set spacer_cells [concat {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R} $filler_cells]
set shift_sdc constraints/zs_top.shift.sdc
