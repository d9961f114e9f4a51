# Routed top whose chain 5 (reg_clk) skips its eleventh flop: the twelfth flop's SI is moved
# onto the eleventh's SI net
derive() {
  local chains=build/top/cts/zs_top.chains
  local skipped next
  skipped=$(chain_flop $chains 5 10) && next=$(chain_flop $chains 5 11) || return 1
  python3 tests/cases/def_edit.py build/top/eco/zs_top.eco.def "$1/zs_top.eco.def" \
    --reconnect "$next" SI "$skipped" SI
}

check() {
  make top-check-route TOP_CHECK_DEF="$1/zs_top.eco.def"
}
