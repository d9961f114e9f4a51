# Functional constraints of the top with the core clock cut from 690 to 600 ps, timed flat at SS
derive() {
  sed 's/^create_clock -name clk -period 690 /create_clock -name clk -period 600 /' \
    constraints/zs_top.func.sdc > "$1/zs_top.func.sdc"
  changed constraints/zs_top.func.sdc "$1/zs_top.func.sdc"
}

check() {
  make flat-timing-ss FLAT_MODES=func FLAT_SDC_DIR="$1" FLAT_RESULTS="$1/flat"
}
