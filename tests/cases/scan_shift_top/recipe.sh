# Routed top whose chain 5 skips its eleventh flop, as in top_chains
derive() {
  local chains=build/top/cts/zs_top.chains
  local skipped next
  skipped=$(chain_flop $chains 5 10) && next=$(chain_flop $chains 5 11) || return 1
  python3 tests/cases/def_edit.py build/top/eco/zs_top.eco.def "$1/zs_top.eco.def" \
    --reconnect "$next" SI "$skipped" SI
}

check() {
  make scan-shift-top SCAN_TOP_DEF="$1/zs_top.eco.def" SCAN_DIR="$1/scan"
}
