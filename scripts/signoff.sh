#!/bin/bash
# make signoff: both levels to GDS and views, the sign-off command at each level and the own checks
set -uo pipefail
cd "$(dirname "$0")/.."

: "${FLOW_THREADS:?FLOW_THREADS is not set (run make signoff)}"
: "${ROUTE_THREADS:?ROUTE_THREADS is not set (run make signoff)}"
dry=${SIGNOFF_DRY:-}
flags=()
[ -n "${RECORD:-}" ] && flags+=(--record)
# The sign-off command compares a release run's figures with the record, so it refuses both in
# one run (SIGNOFF ERROR); stop before anything is built.
if [ -n "${RECORD:-}" ] && [ -n "${RELEASE:-}" ]; then
  echo "FAIL: RECORD and RELEASE together; the sign-off command records in a run of its own" >&2
  exit 2
fi
[ -n "${RELEASE:-}" ] && flags+=(--release)
make_command=(make FLOW_THREADS="$FLOW_THREADS" ROUTE_THREADS="$ROUTE_THREADS")

state=build/signoff_run
times=build/signoff_times.txt
if [ -n "$dry" ]; then
  state=$(mktemp -d)
  trap 'rm -rf "$state"' EXIT
else
  rm -rf "$state"
  mkdir -p "$state"
  printf "%-18s %-8s %-8s %8s  %s\n" item start end seconds result > "$times"
fi

# Items

# A level's sign-off counts only if its run exits 0, its last line is SIGNOFF PASS (followed by
# the design's name and counts) and its report says PASS. The run's output goes to the item's
# log, which is read back here.
level_signoff() {
  local config=$1
  local out=$2
  signoff run "$config" --out "$out" ${flags[@]+"${flags[@]}"}
  local status=$?
  local last
  last=$(grep -v '^[[:space:]]*$' "$item_log" | tail -n 1)
  if ! [[ "$last" =~ ^SIGNOFF\ PASS( |$) ]]; then
    echo "verdict: ${last:-no output}"
    return 1
  fi
  local reported
  reported=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$out/report.json" 2>/dev/null)
  if [ -z "$reported" ]; then
    echo "verdict: $last, but $out/report.json is missing or unread"
    return 1
  elif [ "$reported" != PASS ]; then
    echo "verdict: $last, but $out/report.json says $reported"
    return 1
  fi
  if [ "$status" -ne 0 ]; then
    echo "verdict: $last, but exit $status"
    return 1
  fi
}

# item LANE NAME "DEPENDENCIES" COMMAND...
# Runs COMMAND unless a dependency failed, and prints and records the item's result.
item() {
  local lane=$1
  local name=$2
  local dependencies=$3
  shift 3
  if [ -n "$dry" ]; then
    local shown="$*"
    [ "$1" = level_signoff ] && shown="signoff run $2 --out $3${flags[*]:+ ${flags[*]}}"
    printf "%-6s %-18s %s%s\n" "$lane" "$name" "$shown" "${dependencies:+  (after $dependencies)}"
    echo PASS > "$state/$name.status"
    return
  fi
  local dependency
  for dependency in $dependencies; do
    if [ "$(cat "$state/$dependency.status" 2>/dev/null)" != PASS ]; then
      echo FAIL > "$state/$name.status"
      echo "FAIL $name (0 s): not run, $dependency failed"
      printf "%-18s %-8s %-8s %8s  %s\n" "$name" - - 0 "FAIL, not run" >> "$times"
      return
    fi
  done
  local start=$SECONDS
  local began
  began=$(date +%H:%M:%S)
  local log=$state/$name.log
  item_log=$log
  "$@" > "$log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local ended
  ended=$(date +%H:%M:%S)
  if [ "$status" -eq 0 ]; then
    echo PASS > "$state/$name.status"
    echo "PASS $name ($seconds s)"
    printf "%-18s %-8s %-8s %8d  %s\n" "$name" "$began" "$ended" "$seconds" PASS >> "$times"
  else
    echo FAIL > "$state/$name.status"
    local reason
    reason=$(grep -E '^verdict: ' "$log" | tail -n 1 | sed 's/^verdict: //')
    [ -n "$reason" ] || reason="exit $status, last line: $(grep -v '^[[:space:]]*$' "$log" | tail -n 1)"
    echo "FAIL $name ($seconds s): $reason (log $log)"
    printf "%-18s %-8s %-8s %8d  %s\n" "$name" "$began" "$ended" "$seconds" FAIL >> "$times"
  fi
}

# Lanes

# The slice's sign-off and its own checks, beside the top's layout. The top needs only the
# slice's views and GDS until its own sign-off, whose levels check reads the slice's report.
slice_lane() {
  item slice slice-signoff slice-layout level_signoff signoff/zs_slice.toml build/slice/signoff
  item slice slice-check-route slice-layout "${make_command[@]}" slice-check-route
  item slice scan-shift-slice slice-layout "${make_command[@]}" scan-shift-slice
  item slice sim-reset-x "" "${make_command[@]}" sim-reset-x
}

# The top's layout, then the own checks that read its ECO result
top_lane() {
  item top top-layout slice-layout "${make_command[@]}" top-eco top-gds top-views
  item top top-bumps-check top-layout "${make_command[@]}" top-bumps-check
  item top flat-timing top-layout "${make_command[@]}" flat-timing
  item top top-check-route top-layout "${make_command[@]}" top-check-route
  item top scan-shift-top top-layout "${make_command[@]}" scan-shift-top
}

run_start=$SECONDS
[ -n "$dry" ] && echo "make signoff: plan (lane, item, command); the lanes slice and top run side by side"

item first kit "" "${make_command[@]}" kit
item first slice-layout kit "${make_command[@]}" slice-gds slice-views

if [ -n "$dry" ]; then
  slice_lane
  top_lane
else
  slice_lane &
  slice_pid=$!
  top_lane
  wait "$slice_pid"
fi

# The top's sign-off fills most of the memory and runs alone. It goes on after a failed slice
# run, whose verdict its levels check then fails, since its other checks still tell what to mend.
item alone top-signoff top-layout level_signoff signoff/zs_top.toml build/top/signoff

# Last, once nothing writes below build/ any more
item last withdrawn-macro "slice-layout top-layout" bash scripts/check_withdrawn.sh build

[ -n "$dry" ] && exit 0

passed=$(grep -l -x PASS "$state"/*.status | wc -l)
failed=$(grep -L -x PASS "$state"/*.status | wc -l)
printf "%-18s %-8s %-8s %8d  %s\n" total - - $((SECONDS - run_start)) "$passed passed, $failed failed" >> "$times"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
