# Routed top with the input qin0_valid on the east edge among the pass outputs
derive() {
  python3 tests/cases/def_edit.py build/top/eco/zs_top.eco.def "$1/zs_top.eco.def" \
    --pin-to-edge qin0_valid east
}

check() {
  make top-check-route TOP_CHECK_DEF="$1/zs_top.eco.def"
}
