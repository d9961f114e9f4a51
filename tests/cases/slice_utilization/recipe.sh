# Routed slice with its BUFx2 and BUFx4 repeaters grown to BUFx24, as an overgrown repair would
derive() {
  python3 tests/cases/def_edit.py build/slice/route/zs_slice.route.def "$1/zs_slice.route.def" \
    --remaster 'BUFx(2|4)_ASAP7_75t_R' 'BUFx24_ASAP7_75t_R'
}

check() {
  make slice-check-route SLICE_CHECK_DEF="$1/zs_slice.route.def"
}
