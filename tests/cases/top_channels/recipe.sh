# Routed top with u_slice0 moved 4.992 um north (26 pin tracks), so that the channel above
# u_slice1 grows to 15.84 um
derive() {
  python3 tests/cases/def_edit.py build/top/eco/zs_top.eco.def "$1/zs_top.eco.def" \
    --move u_slice0 0 4992
}

check() {
  make top-check-route TOP_CHECK_DEF="$1/zs_top.eco.def"
}
