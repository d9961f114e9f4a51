# The slice's GDS with its macro cell renamed fakeregfile_128x64
derive() {
  mkdir -p "$1/gds"
  klayout -zz -r tests/cases/withdrawn_gds/rename_cell.py -rd source=build/slice/gds/zs_slice.gds \
    -rd out="$1/gds/zs_slice.gds" -rd old=fakeregfile_64x64 -rd new=fakeregfile_128x64
}

check() {
  bash scripts/check_withdrawn.sh "$1/gds"
}
