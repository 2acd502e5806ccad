#!/usr/bin/env bash
# ============================================================================
# ooc.sh : out-of-context synthesis and timing of one unit
# ============================================================================
# usage: scripts/ooc.sh TOP OUTDIR CLOCKS FILE...
#   CLOCKS  space-separated net=MHz pairs, e.g. "clk=120" or "core_clk=120 sdram_clk=178"
#   OOC_PLACER  nextpnr placer, static unless given
#   OOC_LIMIT_S time limit of place and route in seconds, 1200 unless given;
#               every unit routes in about two minutes, so a run that reaches
#               the limit has stalled in placement and fails
# Exits nonzero when synthesis or routing fails or is stopped at the limit,
# when a clock has no reported figure, or when a clock misses its target.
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
placer=${OOC_PLACER:-static}
limit=${OOC_LIMIT_S:-1200}
echo "ooc: $top, placer $placer, limit $limit s"
status=0
timeout "$limit" nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --placer "$placer" --json "$out/$top.json" --pre-pack "$out/clocks.py" \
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
if [ $status -eq 124 ]; then
  echo "ooc: nextpnr stopped at the limit of $limit s, $(grep -a -c '^Info: iter=' "$out/pnr.log") global placement iterations"
  fail=1
elif [ $status -ne 0 ] && [ $fail -eq 0 ]; then
  echo "ooc: nextpnr exited $status"; fail=1
fi
exit $fail
