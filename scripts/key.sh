#!/usr/bin/env bash
# ============================================================================
# key.sh : content key of a stage's inputs and tools
# ============================================================================
# usage: scripts/key.sh FILE... ; prints a 16-hex-digit key
set -euo pipefail
{
  for f in "$@"; do
    [ -f "$f" ] || { echo "key.sh: missing input $f" >&2; exit 1; }
    printf '%s\n' "$f"
    cat "$f"
  done
  yosys -V
  nextpnr-ecp5 --version 2>&1 | head -1
  verilator --version
} | sha256sum | cut -c1-16
