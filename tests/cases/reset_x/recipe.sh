# RTL of the top whose flush_valid register is left out of its reset, so it starts and stays X
derive() {
  mkdir -p "$1/rtl"
  sed '/if (valid_rst) begin/,/end else/s/flush_valid <= 1'"'"'b0;/flush_valid <= flush_valid;/' \
    rtl/zs_top_flush.sv > "$1/rtl/zs_top_flush.sv"
  changed rtl/zs_top_flush.sv "$1/rtl/zs_top_flush.sv"
}

check() {
  local files
  files=$(printf '%s\n' rtl/*.sv | grep -v -x -e rtl/zs_pkg.sv -e rtl/zs_top_flush.sv | sort)
  make sim-reset-x TB_BUILD="$1/tb" TB_RTL="rtl/zs_pkg.sv $1/rtl/zs_top_flush.sv $(echo $files)"
}
