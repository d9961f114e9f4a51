# zs_slice views for the top: the abstract, or the timing model of one corner

source flow/slice/settings.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl

set view $::env(FLOW_VIEW)
file mkdir $stage::out

if {$view eq "abstract"} {
  # Every layer that the slice uses is blocked over its whole area, as the top routes over it on M7 only.
  read_db $::env(FLOW_IN)
  write_abstract_lef -bloat_occupied_layers $stage::out/$design.lef
} else {
  # The model is written without the outside driver, whose delay it would add to every input arc.
  set slice_views_without_driver 1
  stage::open_database $::env(FLOW_IN) [list $view] $func_sdc $dont_use_cells
  estimate_parasitics -placement
  write_timing_model -corner $view -library_name ${design}_$view $stage::out/${design}_$view.lib
}
