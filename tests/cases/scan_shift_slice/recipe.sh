# Routed slice whose chain 0 skips its eleventh flop, as in slice_chains
derive() {
  local chains=build/slice/place/zs_slice.chains
  local skipped next
  skipped=$(chain_flop $chains 0 10) && next=$(chain_flop $chains 0 11) || return 1
  python3 tests/cases/def_edit.py build/slice/route/zs_slice.route.def "$1/zs_slice.route.def" \
    --reconnect "$next" SI "$skipped" SI
}

check() {
  make scan-shift-slice SCAN_SLICE_DEF="$1/zs_slice.route.def" SCAN_DIR="$1/scan"
}
