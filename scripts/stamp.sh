#!/bin/bash
# Content stamp of a stage's inputs: rewrites OUT only when the sums change, so that make
# reruns a stage on new content and never on new dates alone.
# Usage: scripts/stamp.sh OUT FILE... [-- WORD...]
set -euo pipefail

out=$1
shift
files=()
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
  files+=("$1")
  shift
done
[ "$#" -gt 0 ] && shift

mkdir -p "$(dirname "$out")"
# Each call writes a file of its own and renames it into place, so that two make runs in one
# build folder (make signoff runs two lanes) can stamp the same stage at once.
new=$(mktemp "$out.XXXXXX")
trap 'rm -f "$new"' EXIT
chmod 644 "$new"
{
  for file in "${files[@]}"; do
    if [ ! -f "$file" ]; then
      echo "stamp: missing input $file" >&2
      exit 1
    fi
    sha256sum "$file"
  done
  for word in "$@"; do
    echo "word $word"
  done
} > "$new"

if ! cmp -s "$new" "$out"; then
  mv "$new" "$out"
fi
