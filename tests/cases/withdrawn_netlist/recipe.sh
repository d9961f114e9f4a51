# The slice's netlist with its first macro named fakeregfile_128x64
derive() {
  mkdir -p "$1/netlists"
  sed '0,/^ fakeregfile_64x64 /s//fakeregfile_128x64 /' build/slice/views/zs_slice.v > "$1/netlists/zs_slice.v"
  changed build/slice/views/zs_slice.v "$1/netlists/zs_slice.v"
}

check() {
  bash scripts/check_withdrawn.sh "$1/netlists"
}
