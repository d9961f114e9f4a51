# Routed top with u_slice3 flipped about its horizontal axis (FS in DEF)
derive() {
  python3 tests/cases/def_edit.py build/top/eco/zs_top.eco.def "$1/zs_top.eco.def" \
    --orient u_slice3 FS
}

check() {
  make top-check-route TOP_CHECK_DEF="$1/zs_top.eco.def"
}
