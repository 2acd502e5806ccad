#!/usr/bin/env bash
# ============================================================================
# ooc_growth.sh : counter units against release 1.0, out of context
# ============================================================================
# usage: scripts/ooc_growth.sh
# The region table and host units run out of context on the RTL of release
# 1.0 (GROWTH_BASE) and on this checkout with the same flow, four runs side
# by side, and scripts/growth_table.py judges the growth. Exits nonzero when
# a run fails or the growth misses its budget.
set -uo pipefail
cd "$(dirname "$0")/.."

base=${GROWTH_BASE:-7ec8424406e50982cf4e40150af4ec0faa7a1aa8}
out=build/growth
rm -rf "$out"
mkdir -p "$out/tree"
git archive "$base" rtl | tar -x -C "$out/tree" || { echo "growth: no tree of $base"; exit 1; }

common="rtl/common/pipe_stage.sv rtl/common/pipe_reg.sv rtl/common/cdc_sync.sv rtl/common/cdc_count.sv
        rtl/common/cdc_handshake.sv rtl/common/async_fifo.sv rtl/common/sync_fifo.sv rtl/common/reset_sync.sv"

# region table unit, with the counter block where it exists
table_files() {
  local root=$1 files="rtl/pkg/atb_pkg.sv rtl/core/secded_pkg.sv rtl/core/secded.sv"
  [ -f "$root/rtl/core/region_counters.sv" ] && files="$files rtl/core/region_counters.sv"
  for f in $files rtl/core/region_table.sv; do echo "$root/$f"; done
}

host_files() {
  local root=$1
  for f in rtl/pkg/atb_pkg.sv $common; do echo "$root/$f"; done
  ls "$root"/rtl/host/*.sv
}

for side in before after; do
  root=.
  [ $side = before ] && root=$out/tree
  ( scripts/ooc.sh region_table "$out/$side/region_table" "clk=120" $(table_files $root) \
      > "$out/$side-region_table.txt" 2>&1; echo $? > "$out/$side-region_table.status" ) &
  ( scripts/ooc.sh host_block "$out/$side/host_block" "bridge_clk=133 core_clk=120 sdram_clk=178" \
      $(host_files $root) > "$out/$side-host_block.txt" 2>&1; echo $? > "$out/$side-host_block.status" ) &
done
wait

echo "growth: release 1.0 at ${base:0:12}, this checkout at $(git rev-parse --short=12 HEAD)"
python3 scripts/growth_table.py "$out"
