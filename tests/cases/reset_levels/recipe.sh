# RTL of the top whose register port captures an access only while rst_n is high, so that a
# reg_clk clock gate's enable reads the raw pin
derive() {
  mkdir -p "$1/rtl"
  cp rtl/*.sv "$1/rtl/"
  sed 's/^  assign capture = (state == IDLE) & reg_req;$/  assign capture = (state == IDLE) \& reg_req \& rst_n;/' \
    rtl/zs_reg_port.sv > "$1/rtl/zs_reg_port.sv"
  changed rtl/zs_reg_port.sv "$1/rtl/zs_reg_port.sv"
}

check() {
  make reset-levels RESET_LEVELS_RTL="$1/rtl" RESET_LEVELS_DIR="$1/reset_levels"
}
