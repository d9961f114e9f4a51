# Routed top with a 2 um piece of M8, above its signal layers, on the net of qin0_valid
derive() {
  python3 tests/cases/def_edit.py build/top/eco/zs_top.eco.def "$1/zs_top.eco.def" \
    --add-wire PIN qin0_valid M8 2000
}

check() {
  make top-check-route TOP_CHECK_DEF="$1/zs_top.eco.def"
}
