#!/bin/bash
# Run-time copy of the ASAP7 platform without the withdrawn fakeregfile_128x64.
# Usage: scripts/tech_setup.sh [KIT_DIR]   (default build/kit/asap7)
set -euo pipefail

source_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
kit_dir=${1:-build/kit/asap7}
withdrawn=fakeregfile_128x64

if [ ! -d "$source_dir" ]; then
  echo "tech_setup: no ASAP7 platform at $source_dir" >&2
  exit 1
fi

# Fresh copy
# The copy is made beside the target and moved in at the end, so an
# interrupted run never leaves a half-filled kit that later stages trust.
staging=$kit_dir.partial
rm -rf "$staging"
mkdir -p "$(dirname "$kit_dir")"
rsync -a --exclude "*${withdrawn}*" "$source_dir/" "$staging/"

# Withdrawal
# Views that list several macros in one file would keep the withdrawn one, so
# every text file is searched too and any block that names it fails the setup.
found=0
while IFS= read -r -d '' file; do
  case "$file" in
    *.gz) hits=$(zcat "$file" | grep -a -c "$withdrawn" || true) ;;
    *) hits=$(grep -a -c "$withdrawn" "$file" || true) ;;
  esac
  if [ "${hits:-0}" -gt 0 ]; then
    echo "tech_setup: $file still names $withdrawn" >&2
    found=1
  fi
done < <(find "$staging" -type f -print0)
if [ "$found" -ne 0 ]; then
  rm -rf "$staging"
  exit 1
fi

# Install
rm -rf "$kit_dir"
mv "$staging" "$kit_dir"

# Manifest of the copy
(cd "$kit_dir" && find . -type f ! -name MANIFEST -print0 | sort -z | xargs -0 sha256sum) > "$kit_dir/MANIFEST"
echo "tech_setup: $(wc -l < "$kit_dir/MANIFEST") files in $kit_dir, $withdrawn removed"
