# Routed slice whose chain 0 skips its eleventh flop: the twelfth flop's SI is moved onto the
# eleventh's SI net
derive() {
  local chains=build/slice/place/zs_slice.chains
  local skipped next
  skipped=$(chain_flop $chains 0 10) && next=$(chain_flop $chains 0 11) || return 1
  python3 tests/cases/def_edit.py build/slice/route/zs_slice.route.def "$1/zs_slice.route.def" \
    --reconnect "$next" SI "$skipped" SI
}

check() {
  make slice-check-route SLICE_CHECK_DEF="$1/zs_slice.route.def"
}
