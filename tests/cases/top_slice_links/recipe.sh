# Routed top whose chain 0 skips u_slice2: u_slice3's scan_in[0] is moved onto the net of
# u_slice2's scan_in[0]
derive() {
  python3 tests/cases/def_edit.py build/top/eco/zs_top.eco.def "$1/zs_top.eco.def" \
    --reconnect u_slice3 'scan_in[0]' u_slice2 'scan_in[0]'
}

check() {
  make top-check-route TOP_CHECK_DEF="$1/zs_top.eco.def"
}
