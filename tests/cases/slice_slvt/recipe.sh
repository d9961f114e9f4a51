# Routed slice with every LVT and RVT logic cell swapped for its SLVT twin
derive() {
  python3 tests/cases/def_edit.py build/slice/route/zs_slice.route.def "$1/zs_slice.route.def" \
    --remaster '(?!FILLER|TAPCELL|DECAP)(\w+)_ASAP7_75t_[LR]' '\1_ASAP7_75t_SL'
}

check() {
  make slice-check-route SLICE_CHECK_DEF="$1/zs_slice.route.def"
}
