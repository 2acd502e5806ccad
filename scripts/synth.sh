#!/usr/bin/env bash
# ============================================================================
# synth.sh : whole-design synthesis for the LFE5U-85F
# ============================================================================
# Output: build/synth/current/atbara_top.json, reused when no input changed.
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

files=$(scripts/rtl_files.sh)
key=$(scripts/key.sh $files scripts/synth.sh)
out=build/synth/$key
mkdir -p build/synth

if [ ! -f "$out/done" ]; then
  rm -rf "$out"; mkdir -p "$out"
  yosys -l "$out/synth.log" -q -p "
    read_verilog -lib +/ecp5/cells_sim.v;
    read_slang --top atbara_top $(yosys-config --datdir)/ecp5/cells_bb.v $(echo $files);
    synth_ecp5 -nowidelut -top atbara_top -json $out/atbara_top.json;
    tee -o $out/stat.txt stat" >/dev/null
  touch "$out/done"
fi
ln -sfn "$key" build/synth/current
grep -E "Number of cells|TRELLIS_COMB|TRELLIS_FF|DP16KD|EHXPLLL|TRELLIS_RAMW|LUT4" "$out/stat.txt" | tail -12
echo "synth: build/synth/$key"
