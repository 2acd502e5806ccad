#!/usr/bin/env bash
# ============================================================================
# pnr.sh : place and route the whole image on several seeds
# ============================================================================
# usage: scripts/pnr.sh [--router router1|router2] [SEED...]
# Seeds default to the committed seed and three others, and the router to
# PNR_ROUTER or router1. Every seed runs side by side, each on one core. A
# seed passes when routing ends, every clock is on the global network and
# meets setup, the tool flags no hold violation, hold holds with the clock
# tree's skew, the crossing check passes and every interface budget of the
# clock plan keeps its margin on the seed's own routing. The run fails unless
# the committed seed and at least one other seed pass.
set -euo pipefail
cd "$(dirname "$0")/.."

router=${PNR_ROUTER:-router1}
if [ "${1:-}" = --router ]; then
  router=${2:?--router needs router1 or router2}
  shift 2
fi
case $router in
  router1|router2) ;;
  *) echo "pnr: unknown router $router" >&2; exit 1 ;;
esac

committed_seed=$(cat constraints/seed)
seeds=${*:-"$committed_seed 2 3 4"}
json=build/synth/current/atbara_top.json
[ -f "$json" ] || { echo "pnr: no netlist, run synthesis first" >&2; exit 1; }
synth_key=$(readlink build/synth/current)

# run key, router included
key=$( { scripts/key.sh "$json" constraints/atbara.lpf constraints/floorplan.py scripts/pnr.sh \
           scripts/dump_placement.py; echo "router $router"; } | sha256sum | cut -c1-16)
out=build/pnr/$key
mkdir -p "$out"
ln -sfn "$key" build/pnr/current

# the run keeps its own netlist, so a later synthesis cannot change what
# the crossing check reads
cp "$json" "$out/atbara_top.json"
json=$out/atbara_top.json

# Some seeds never leave the static placer's final legalisation, so each
# seed has a time limit and a seed stopped by it fails.
limit=${PNR_LIMIT:-4800}

run_seed() {
  local seed=$1 dir=$out/seed$1
  mkdir -p "$dir"
  [ -f "$dir/done" ] && return 0
  local status=0
  PLACEMENT_OUT=$dir/placement.txt \
  timeout "$limit" nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$json" \
    --lpf constraints/atbara.lpf --pre-place constraints/floorplan.py \
    --post-route scripts/dump_placement.py \
    --placer static --router "$router" --seed "$seed" \
    --report "$dir/report.json" --detailed-timing-report \
    --textcfg "$dir/atbara.config" --write "$dir/routed.json" -l "$dir/pnr.log" -q > /dev/null 2>&1 || status=$?
  echo "$status" > "$dir/status"
  touch "$dir/done"
}

for seed in $seeds; do run_seed "$seed" & done
wait

# figures per seed
pass_committed=0; pass_other=0
for seed in $seeds; do
  dir=$out/seed$seed
  status=$(cat "$dir/status")
  echo "seed $seed: nextpnr exit $status"
  report=()
  [ -f "$dir/report.json" ] && report=(--report "$dir/report.json")
  [ -f "$dir/placement.txt" ] && scripts/placement_png.py "$dir/placement.txt" "$dir/placement.png"
  seed_ok=1
  scripts/pnr_report.py "$dir/pnr.log" --status "$status" "${report[@]}" > "$dir/figures.txt" || seed_ok=0
  cat "$dir/figures.txt"

  # hold with the clock tree's skew and the interface budgets, from the routed design
  scripts/check_hold_skew.py "$dir/routed.json" --log "$dir/pnr.log" --report "$dir/report.json" --io \
    > "$dir/hold_skew.txt" 2>&1 || seed_ok=0
  sed -n -e 's/^  fail: budget /  budget fault: /p' -e 's/^  fail: /  hold skew fault: /p' \
    -e 's/^  bridge  *c, bridge_clk at the I\/O cells after ft_clk  */  bridge clock offset c: /p' \
    -e 's/^  budgets: /  I\/O budgets: /p' -e 's/^  result: /  hold skew and budgets: /p' "$dir/hold_skew.txt"

  # every crossing listed in the clock plan, synchronized and bounded
  scripts/check_cdc.py "$dir/pnr.log" --report "$dir/report.json" --netlist "$json" \
    > "$dir/crossings.txt" 2>&1 || seed_ok=0
  sed -n -e 's/^  fail: /  crossing fault: /p' -e 's/^  result: /  crossings: /p' "$dir/crossings.txt"
  if [ $seed_ok -eq 1 ]; then
    if [ "$seed" = "$committed_seed" ]; then pass_committed=1; else pass_other=1; fi
  fi
  echo "  verdict: $([ $seed_ok -eq 1 ] && echo pass || echo FAIL)"
done

echo "pnr: synth $synth_key, pnr $key, $router"
if [ $pass_committed -eq 1 ] && [ $pass_other -eq 1 ]; then
  echo "pnr: passed"
else
  echo "pnr: failed (committed seed $pass_committed, another seed $pass_other)"
  exit 1
fi
