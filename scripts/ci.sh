#!/bin/bash
# Landing checks: function, early constraints at both levels, the flow of both
# levels to GDS and views, flat timing across the hierarchy, equivalence of each
# level's last netlist with its RTL, the floorplan checks, scan shift and the
# four-state reset run. Each step is counted; any failure fails, unless it is an
# own script's miss that signoff/pending lists.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

# A step whose miss stands in signoff/pending under KEY (an own script's key, without a colon)
# is counted as a listed miss when it fails; it fails CI only when it is not listed.
listed=0
listed_misses=()
listed_step() {
  local name=$1
  local key=$2
  shift 2
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
    if grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
      echo "=== note: $name passes, but signoff/pending still lists $key"
    fi
  elif grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
    listed=$((listed + 1))
    listed_misses+=("$name")
    echo "=== $name failed in $((SECONDS - start)) s, a miss listed in signoff/pending under $key"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

signoff_step() {
  local name=$1
  local out=$2
  shift 2
  step "$name" bash -c "signoff run $* --out $out; status=\$?; test -f $out/report.json || exit 1; exit \$status"
}

step kit make kit
signoff_step top-function build/ci/top-function signoff/zs_top.toml --only lock,design,bench,coverage,mutants
signoff_step slice-function build/ci/slice-function signoff/zs_slice.toml --only lock,design,bench,coverage,mutants
step slice-flow make slice-place
signoff_step slice-early build/ci/slice-early signoff/zs_slice.toml --early build/slice/place/zs_slice.place.def
step slice-floorplan-check make slice-check
step slice-route make slice-route
step slice-gds make slice-gds
step slice-views make slice-views
step top-flow make top-place
signoff_step top-early build/ci/top-early signoff/zs_top.toml --early build/top/place/zs_top.place.def
step top-floorplan-check make top-check
step top-bump-feeds make top-bumps-check
step top-route make top-route
step top-gds make top-gds
step top-views make top-views
listed_step flat-timing flat-timing make -k flat-timing
step equiv-slice make equiv-slice
step equiv-top make equiv-top
step slice-route-check make slice-check-route
step top-route-check make top-check-route
step scan-shift-slice make scan-shift-slice
step scan-shift-top make scan-shift-top
step reset-four-state make sim-reset-x
step reset-levels make reset-levels
step withdrawn-macro bash scripts/check_withdrawn.sh build

echo
for name in "${failures[@]:-}"; do
  [ -n "$name" ] && echo "failed: $name"
done
for name in "${listed_misses[@]:-}"; do
  [ -n "$name" ] && echo "listed in signoff/pending: $name"
done
echo "$passed passed, $listed listed in signoff/pending, $failed failed"
[ "$failed" -eq 0 ]
