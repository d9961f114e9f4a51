#!/bin/bash
# Fails when a tool that the build and its checks call is not on PATH.
set -euo pipefail
for tool in make python3 verilator yosys gatesyn laypnr openroad poppy eqcheck klayout signoff; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "missing tool: $tool"
    exit 1
  fi
done
