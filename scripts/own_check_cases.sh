#!/bin/bash
# Negative cases of the own checks: scripts/own_check_cases.sh [CASE...]
# A case passes only if its check fails on the bad input with a line that matches the extended
# regular expression in the case's expected file as a whole.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CASE_JOBS:-1}
results=build/cases
mkdir -p "$results"

if [ "$#" -gt 0 ]; then
  cases=("$@")
else
  cases=()
  for recipe in tests/cases/*/recipe.sh; do
    cases+=("$(basename "$(dirname "$recipe")")")
  done
fi
if [ "${#cases[@]}" -eq 0 ]; then
  echo "own-check-cases: no case under tests/cases"
  exit 1
fi

# Helpers for the recipes

# chain_flop CHAIN_FILE CHAIN INDEX: the flop at INDEX (from 0) of a chain
chain_flop() {
  awk -v chain="$2" -v index_wanted="$3" '
    $1 == "chain" { inside = ($2 == chain); position = 0; next }
    inside && NF == 1 { if (position == index_wanted) { print $1; found = 1; exit } position++ }
    END { if (!found) exit 1 }' "$1"
}

# changed ORIGINAL COPY: fails unless the copy differs from the original
changed() {
  if cmp -s "$1" "$2"; then
    echo "recipe: $2 is the same as $1"
    return 1
  fi
}

# One case in a subshell of its own; writes its result line to RESULT_FILE
run_case() {
  local name=$1
  local folder=tests/cases/$name
  local out=$results/$name
  local start=$SECONDS
  local result=$out/result
  rm -rf "$out"
  mkdir -p "$out"
  finish() {
    echo "$1 $name ($((SECONDS - start)) s): $2" > "$result"
  }
  if [ ! -f "$folder/recipe.sh" ] || [ ! -s "$folder/expected" ]; then
    finish FAIL "no recipe.sh or no expected line in $folder"
    return
  fi
  (
    # shellcheck source=/dev/null
    source "$folder/recipe.sh"
    derive "$out"
  ) > "$out/derive.log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ]; then
    finish FAIL "the bad input was not made (exit $status): $(tail -n 1 "$out/derive.log")"
    return
  fi
  (
    # shellcheck source=/dev/null
    source "$folder/recipe.sh"
    check "$out"
  ) > "$out/check.log" 2>&1
  status=$?
  local line
  line=$(grep -x -E -m 1 -f "$folder/expected" "$out/check.log")
  if [ "$status" -eq 0 ]; then
    finish FAIL "the check passed on the bad input (log $out/check.log)"
  elif [ -z "$line" ]; then
    finish FAIL "the check failed (exit $status) without the expected line; its last line: $(tail -n 1 "$out/check.log")"
  else
    finish PASS "$line"
  fi
  # The bad inputs go once checked, unless CASE_KEEP is set: a netlist that names the withdrawn
  # macro would otherwise fail the withdrawn-macro check on build/, and the top's copies are large.
  if [ -z "${CASE_KEEP:-}" ]; then
    find "$out" -mindepth 1 -maxdepth 1 ! -name derive.log ! -name check.log ! -name result -exec rm -rf {} +
  fi
}

# Cases, CASE_JOBS at a time
running=0
for name in "${cases[@]}"; do
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
  echo "case $name: started"
  run_case "$name" &
  running=$((running + 1))
done
wait

passed=0
failed=0
for name in "${cases[@]}"; do
  if [ -f "$results/$name/result" ]; then
    line=$(cat "$results/$name/result")
  else
    line="FAIL $name: no result"
  fi
  echo "$line"
  case "$line" in
    PASS*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
