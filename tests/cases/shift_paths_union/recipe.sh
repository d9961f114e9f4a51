# The top's shift-mode session as the route stage held it before: the shift constraints read on
# top of the functional ones, with only the case analysis on scan_en and test_mode lifted. The
# functional case analysis on scan_in stays, so no hold path from a scan input is timed.
derive() {
  cat > "$1/union.tcl" <<'SCRIPT'
source flow/top/settings.tcl
source flow/common/kit.tcl
source flow/common/shift_paths.tcl
kit::lef
read_lef $::env(SLICE_LEF)
kit::liberty {ss ff}
read_liberty -corner ss $::env(SLICE_LIB_SS)
read_liberty -corner ff $::env(SLICE_LIB_FF)
read_def build/top/route/zs_top.route_func.def
set ::clock_tree_built 1
read_sdc $func_sdc
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports [list $scan_enable_port test_mode]]
shift_paths::require_hold from [get_ports ${scan_in_port}*] "scan inputs"
SCRIPT
}

check() {
  KIT_DIR=build/kit/asap7 SLICE_LEF=build/slice/views/zs_slice.lef SLICE_LIB_SS=build/slice/views/zs_slice_ss.lib \
    SLICE_LIB_FF=build/slice/views/zs_slice_ff.lib openroad -exit -no_splash "$1/union.tcl"
}
