# zs_slice hand-off views: the abstract, netlist and constraints, or the timing model and SPEF of one corner

source flow/slice/settings.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl

set view $::env(FLOW_VIEW)
file mkdir $stage::out
set ::clock_tree_built 1

if {$view eq "abstract"} {
  # Every layer that the slice uses is blocked over its whole area, as the top routes over it on M7 only.
  stage::open_database $::env(FLOW_IN) {ss} $func_sdc $dont_use_cells
  set_propagated_clock [all_clocks]
  write_abstract_lef -bloat_occupied_layers $stage::out/$design.lef
  write_verilog $stage::out/$design.v
  write_sdc $stage::out/$design.sdc
} else {
  # The model is written without the outside driver, whose delay it would add to every input arc.
  # One corner a session, because with several loaded every model takes the slow clock to output.
  set slice_views_without_driver 1
  stage::open_database $::env(FLOW_IN) [list $view] $func_sdc $dont_use_cells
  set_propagated_clock [all_clocks]
  # The route stage's SPEF is OpenROAD's extraction, which sign-off reads; the rules have one
  # model, so the same wires serve every corner.
  file copy -force $::env(FLOW_SPEF) $stage::out/${design}_$view.spef
  read_spef $stage::out/${design}_$view.spef
  write_timing_model -corner $view -library_name ${design}_$view $stage::out/${design}_$view.lib
}
