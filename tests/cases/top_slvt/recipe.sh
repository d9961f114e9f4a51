# Routed top with every LVT and RVT logic cell swapped for its SLVT twin
derive() {
  python3 tests/cases/def_edit.py build/top/eco/zs_top.eco.def "$1/zs_top.eco.def" \
    --remaster '(?!FILLER|TAPCELL|DECAP)(\w+)_ASAP7_75t_[LR]' '\1_ASAP7_75t_SL'
}

check() {
  make top-check-route TOP_CHECK_DEF="$1/zs_top.eco.def"
}
