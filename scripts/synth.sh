#!/usr/bin/env bash
# ============================================================================
# synth.sh : whole-design synthesis for the LFE5U-85F
# ============================================================================
# Output: build/synth/current/atbara_top.json, reused when no input changed.
# The design is flattened on reading, so the synchronizer flops and the local
# reset copies are marked keep by their wire names: identical copies would
# otherwise be merged into one flop far from most of its loads.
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
    proc;
    setattr -set keep 1 w:*.rst_out %ci1 t:\$dff t:\$aldff %u %i;
    setattr -set keep 1 w:*.meta %ci1 t:\$dff %i;
    setattr -set keep 1 w:*.sync %ci1 t:\$dff %i;
    synth_ecp5 -nowidelut -top atbara_top -json $out/atbara_top.json;
    tee -o $out/stat.txt stat" >/dev/null
  touch "$out/done"
fi
ln -sfn "$key" build/synth/current
grep -E "Number of cells|TRELLIS_COMB|TRELLIS_FF|DP16KD|EHXPLLL|TRELLIS_RAMW|LUT4" "$out/stat.txt" | tail -12
echo "synth: build/synth/$key"
