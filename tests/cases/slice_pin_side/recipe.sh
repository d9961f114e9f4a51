# Routed slice with the input quad_valid on the east edge among the outputs
derive() {
  python3 tests/cases/def_edit.py build/slice/route/zs_slice.route.def "$1/zs_slice.route.def" \
    --pin-to-edge quad_valid east
}

check() {
  make slice-check-route SLICE_CHECK_DEF="$1/zs_slice.route.def"
}
