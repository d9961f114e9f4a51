# Routed slice with a 2 um piece of M7, above its top layer M6, on the net of quad_valid
derive() {
  python3 tests/cases/def_edit.py build/slice/route/zs_slice.route.def "$1/zs_slice.route.def" \
    --add-wire PIN quad_valid M7 2000
}

check() {
  make slice-check-route SLICE_CHECK_DEF="$1/zs_slice.route.def"
}
