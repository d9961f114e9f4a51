# Top sign-off configuration with its first VDD feed point left out
derive() {
  python3 - signoff/zs_top.toml "$1/zs_top.toml" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
changed, count = re.subn(r'^(sources\.VDD = \[)\["M9", [-0-9.]+, [-0-9.]+\], ', r'\1', text, count=1, flags=re.M)
if count != 1:
    sys.exit("no VDD source to leave out")
open(sys.argv[2], "w").write(changed)
PYTHON
}

check() {
  make top-bumps-check TOP_BUMPS_CONFIG="$1/zs_top.toml"
}
