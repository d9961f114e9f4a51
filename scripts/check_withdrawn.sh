#!/bin/bash
# Fails if any netlist, DEF or GDS below the given folders names fakeregfile_128x64.
# Usage: scripts/check_withdrawn.sh FOLDER...
set -uo pipefail

withdrawn=fakeregfile_128x64

if [ "$#" -eq 0 ]; then
  echo "check_withdrawn: name at least one folder" >&2
  exit 2
fi
for folder in "$@"; do
  if [ ! -d "$folder" ]; then
    echo "check_withdrawn: $folder is not a folder" >&2
    exit 2
  fi
done

checked=0
found=0
while IFS= read -r -d '' file; do
  # GDS keeps structure names as plain text records, so grep -a finds them too.
  # grep -c reads the whole stream, so no early exit can hide a match behind pipefail.
  case "$file" in
    *.gz) hits=$(zcat "$file" | grep -a -c "$withdrawn") ;;
    *) hits=$(grep -a -c "$withdrawn" "$file") ;;
  esac
  status=$?
  if [ "$status" -gt 1 ]; then
    echo "check_withdrawn: cannot read $file" >&2
    exit 2
  fi
  checked=$((checked + 1))
  if [ "$hits" -gt 0 ]; then
    echo "check_withdrawn: $file names $withdrawn ($hits lines)"
    found=$((found + 1))
  fi
done < <(find -L "$@" -type f \( -name '*.v' -o -name '*.sv' -o -name '*.def' -o -name '*.gds' \
  -o -name '*.v.gz' -o -name '*.def.gz' -o -name '*.gds.gz' \) -print0)

if [ "$checked" -eq 0 ]; then
  echo "check_withdrawn: no netlist, DEF or GDS below $*" >&2
  exit 2
fi
if [ "$found" -ne 0 ]; then
  echo "check_withdrawn: FAIL, $found of $checked files name $withdrawn"
  exit 1
fi
echo "check_withdrawn: PASS, none of $checked files names $withdrawn"
