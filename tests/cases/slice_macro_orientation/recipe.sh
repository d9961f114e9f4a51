# Routed slice with the bank 0 macro of data0 unflipped (N, where bank 0 stands mirrored)
derive() {
  python3 tests/cases/def_edit.py build/slice/route/zs_slice.route.def "$1/zs_slice.route.def" \
    --orient 'g_bank\[0\].g_data\[0\].u_sram.u_macro' N
}

check() {
  make slice-check-route SLICE_CHECK_DEF="$1/zs_slice.route.def"
}
