# Routed top with its die 10 um taller, grown at the south edge, which holds no pins
derive() {
  python3 tests/cases/def_edit.py build/top/eco/zs_top.eco.def "$1/zs_top.eco.def" \
    --die-extend 0 -10000 0 0
}

check() {
  make top-check-route TOP_CHECK_DEF="$1/zs_top.eco.def"
}
