#!/usr/bin/env bash
# ============================================================================
# pack.sh : pack the synthesized design for the device
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."
json=build/synth/current/atbara_top.json
[ -f "$json" ] || { echo "pack: no netlist, run synthesis first" >&2; exit 1; }
mkdir -p build/pack
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$json" \
  --lpf constraints/atbara.lpf --pack-only -l build/pack/pack.log -q
grep -aE "^Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD|EHXPLLL|TRELLIS_IO|TRELLIS_RAMW|DCCA):" build/pack/pack.log | head -12
echo "pack: passed"
