#!/usr/bin/env bash
# ============================================================================
# ooc.sh : out-of-context synthesis and timing of one unit
# ============================================================================
# usage: scripts/ooc.sh TOP OUTDIR CLOCKS FILE...
#   CLOCKS  space-separated net=MHz pairs, e.g. "clk=120" or "core_clk=120 sdram_clk=178"
# Exits nonzero when synthesis or routing fails, when a clock has no reported
# figure, or when a clock misses its target.
set -euo pipefail

top=$1; out=$2; clocks=$3; shift 3
mkdir -p "$out"
export TMPDIR=/tmp

# synthesis
yosys -q -l "$out/synth.log" -p "read_slang --top $top $*; synth_ecp5 -nowidelut -top $top -json $out/$top.json" >/dev/null

# clocks
{
  for pair in $clocks; do
    echo "ctx.addClock(\"${pair%%=*}\", ${pair##*=})"
  done
} > "$out/clocks.py"

# place and route
status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --placer static --json "$out/$top.json" --pre-pack "$out/clocks.py" \
  --report "$out/report.json" -l "$out/pnr.log" -q || status=$?

# figures
grep -a -E "^Info: (Logic utilisation|\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_RAMW):)" "$out/pnr.log" | head -8 || true
fail=0
for pair in $clocks; do
  net=${pair%%=*}; want=${pair##*=}
  line=$(grep -a -E "Max frequency for clock +'[^']*$net[^']*'" "$out/pnr.log" | tail -1 || true)
  if [ -z "$line" ]; then
    echo "ooc: no figure for clock $net"; fail=1; continue
  fi
  echo "$line"
  got=$(sed -E 's/.*: ([0-9.]+) MHz.*/\1/' <<<"$line")
  awk -v g="$got" -v w="$want" 'BEGIN { exit !(g >= w) }' || { echo "ooc: $net at $got MHz misses $want MHz"; fail=1; }
done
if [ $status -ne 0 ] && [ $fail -eq 0 ]; then echo "ooc: nextpnr exited $status"; fail=1; fi
exit $fail
