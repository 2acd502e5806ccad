#!/usr/bin/env bash
# ============================================================================
# pnr.sh : place and route the whole image on several seeds
# ============================================================================
# usage: scripts/pnr.sh [SEED...]   (default: the committed seed and three others)
# Every seed runs side by side, each on one core. A seed passes when routing
# ends and every clock meets its constraint; the run fails unless the
# committed seed and at least one other seed pass.
set -euo pipefail
cd "$(dirname "$0")/.."

committed_seed=$(cat constraints/seed)
seeds=${*:-"$committed_seed 2 3 4"}
json=build/synth/current/atbara_top.json
[ -f "$json" ] || { echo "pnr: no netlist, run synthesis first" >&2; exit 1; }
synth_key=$(readlink build/synth/current)
key=$(scripts/key.sh "$json" constraints/atbara.lpf constraints/floorplan.py scripts/pnr.sh scripts/dump_placement.py)
out=build/pnr/$key
mkdir -p "$out"
ln -sfn "$key" build/pnr/current

run_seed() {
  local seed=$1 dir=$out/seed$1
  mkdir -p "$dir"
  [ -f "$dir/done" ] && return 0
  local status=0
  PLACEMENT_OUT=$dir/placement.txt \
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$json" \
    --lpf constraints/atbara.lpf --pre-place constraints/floorplan.py \
    --post-route scripts/dump_placement.py \
    --placer static --seed "$seed" --report "$dir/report.json" \
    --textcfg "$dir/atbara.config" -l "$dir/pnr.log" -q > /dev/null 2>&1 || status=$?
  echo "$status" > "$dir/status"
  touch "$dir/done"
}

for seed in $seeds; do run_seed "$seed" & done
wait

# figures
pass_committed=0; pass_other=0
for seed in $seeds; do
  dir=$out/seed$seed
  status=$(cat "$dir/status")
  clocks=$(grep -E "Max frequency for clock" "$dir/pnr.log" | tail -n 12 || true)
  fails=$(grep -c "FAIL at" <<<"$clocks" || true)
  echo "seed $seed: nextpnr exit $status"
  sed 's/^/  /' <<<"$clocks"
  [ -f "$dir/placement.txt" ] && scripts/placement_png.py "$dir/placement.txt" "$dir/placement.png"
  if [ "$status" = 0 ] && [ -n "$clocks" ] && [ "$fails" = 0 ]; then
    if [ "$seed" = "$committed_seed" ]; then pass_committed=1; else pass_other=1; fi
  fi
done
echo "pnr: synth $synth_key, pnr $key"
if [ $pass_committed -eq 1 ] && [ $pass_other -eq 1 ]; then
  echo "pnr: passed"
else
  echo "pnr: failed (committed seed $pass_committed, another seed $pass_other)"
  exit 1
fi
