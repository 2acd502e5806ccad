#!/usr/bin/env bash
# ============================================================================
# run.sh : lookup unit testbenches in Verilator and Icarus
# ============================================================================
# usage: tb/unit/lookup/run.sh [secded|region_table|region_counters|xlate_cache ...]
# A bench passes when it prints its PASS line. Every planted fault and every
# mutant copy of the design must make it print FAIL instead.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${SIM_OUT:-$root/build/lookup/sim}
mkdir -p "$out"
cd "$root"

pkg="rtl/pkg/atb_pkg.sv rtl/core/secded_pkg.sv rtl/core/secded.sv"
declare -A sources=(
  [secded]="$pkg"
  [region_table]="$pkg rtl/core/region_counters.sv rtl/core/region_table.sv"
  [region_counters]="rtl/pkg/atb_pkg.sv rtl/core/region_counters.sv"
  [xlate_cache]="$pkg rtl/core/walker.sv rtl/core/xlate_cache.sv"
)
declare -A plants=(
  [secded]="plant_single plant_double"
  [region_table]="plant=data plant=ecc plant=rate plant=scrub plant=count plant=event plant=race"
  [region_counters]="plant=data plant=zero plant=stray plant=latency plant=sweep plant=conserve plant=answer"
  [xlate_cache]="plant=hit plant=walk plant=fault plant=prefetch plant=rule plant=late plant=void plant=epoch plant=sweep plant=scrub plant=double plant=race plant=order plant=count"
)

# Each mutant is a sed expression on one file, and the bench must fail on it.
declare -A mutants=(
  [region_table]="rtl/core/region_table.sv|s/dec_single \&\& !stage_dirty\[DEC\] \&\& !write_hit\[DEC\];/dec_single;/
rtl/core/region_table.sv|s/ \&\& !(wr_en \&\& wr_index == scrub_index);/;/"
  [xlate_cache]="rtl/core/xlate_cache.sv|s/!stage_written\[ACT\] \&\& !write_hit\[ACT\];/1'b1;/
rtl/core/walker.sv|s/        active_void <= 1'b1;/        active_void <= 1'b0;/
rtl/core/walker.sv|s/walk_resp\[c\].tag == read_tag/1'b1/
rtl/core/walker.sv|s/!rst \&\& !reading \&\& /!rst \&\& /
rtl/core/xlate_cache.sv|s/(act_port \&\& act_hit \&\& !act_voided/(act_port \&\& !act_double \&\& !act_voided/
rtl/core/xlate_cache.sv|s/(!act_hit \&\& !act_double \&\& !act_voided \&\& !stage_collided\[ACT\])/(1'b1)/
rtl/core/xlate_cache.sv|s/(sweep_start || slot_epoch\[p\] != sweep_epoch)/sweep_start/
rtl/core/xlate_cache.sv|s/(fill_coming \&\& fill_index == stage_cidx\[ACT-1\])/1'b0/"
  [region_counters]="rtl/core/region_counters.sv|s/\(violation[[:space:]]*<=[[:space:]]*req_violation\);/\1 \&\& req_bytes != 32'd0;/
rtl/core/region_counters.sv|s/sum_q[[:space:]]*<=[[:space:]]*sum\[48:1\];/sum_q <= {row[47:32], sum[32:1]};/
rtl/core/region_counters.sv|s/\(if (is_read)[[:space:]]*ans_bytes[[:space:]]*<=[[:space:]]*\)row\[47:0\];/\1is_zero ? 48'd0 : row[47:0];/
rtl/core/region_counters.sv|s/\(write_tag[[:space:]]*=[[:space:]]*sweeping\).*;/\1;/
rtl/core/region_counters.sv|s/is_update[[:space:]]*&&[[:space:]]*hit_q/is_update/
rtl/core/region_counters.sv|s/\(sweeping[[:space:]]*<=[[:space:]]*\)1'b1;/\11'b0;/
rtl/core/region_counters.sv|s/\(sweeping[[:space:]]*&&[[:space:]]*stale\)\[9\]/\1[8]/
rtl/core/region_counters.sv|s/\(assign[[:space:]]*ans_valid[[:space:]]*=[[:space:]]*\)step\[3\]/\1step[2]/
rtl/core/region_counters.sv|/sweeping[[:space:]]*<=[[:space:]]*1'b0;/{n;s/\(stale[[:space:]]*<=[[:space:]]*\)'0;/\1stale;/}
rtl/core/region_counters.sv|s/\(req_valid[[:space:]]*&&[[:space:]]*sweeping)[[:space:]]*pending[[:space:]]*<=[[:space:]]*\)1'b1/\11'b0/
rtl/core/region_counters.sv|s/(is_zero[[:space:]]*||/((is_zero \&\& !step[3]) ||/
rtl/core/region_counters.sv|s/\(step[[:space:]]*<=[[:space:]]*\)'0;/\1step;/
rtl/core/region_counters.sv|s/\(step\[2\][[:space:]]*\&\&[[:space:]]*\)is_commit)/\1(is_commit || is_update))/"
)

benches=${*:-secded region_table region_counters xlate_cache}
fail=0

verdict() {   # log, expect (PASS or FAIL), label
  local got
  got=$(grep -aoE "^(PASS|FAIL) [a-z_]+_tb" "$1" | tail -1 | cut -d' ' -f1)
  if [ "$got" != "$2" ]; then
    echo "run: $3 gave ${got:-no verdict}, expected $2"
    fail=1
  else
    echo "run: $3 $got as expected"
  fi
}

for bench in $benches; do
  tb=tb/unit/lookup/${bench}_tb.sv
  files="${sources[$bench]} $tb"

  # Verilator
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 \
    --top-module ${bench}_tb -Mdir "$out/$bench.vl" -o $bench $files >"$out/$bench.vl.build" 2>&1 \
    || { echo "run: $bench does not build in Verilator"; fail=1; continue; }
  "$out/$bench.vl/$bench" >"$out/$bench.vl.log" 2>&1
  verdict "$out/$bench.vl.log" PASS "$bench (Verilator)"

  # Icarus
  if iverilog -g2012 -o "$out/$bench.vvp" $files >"$out/$bench.iv.build" 2>&1; then
    vvp -n "$out/$bench.vvp" >"$out/$bench.iv.log" 2>&1
    verdict "$out/$bench.iv.log" PASS "$bench (Icarus)"
  else
    echo "run: $bench does not build in Icarus"
    fail=1
  fi

  # planted faults
  for plant in ${plants[$bench]}; do
    "$out/$bench.vl/$bench" +$plant >"$out/$bench.$plant.log" 2>&1
    verdict "$out/$bench.$plant.log" FAIL "$bench +$plant"
  done

  # mutants
  n=0
  launched=()
  while IFS='|' read -r file expr; do
    [ -z "$file" ] && continue
    n=$((n + 1))
    copy=$out/$bench.mutant$n
    mkdir -p "$copy"
    sed "$expr" "$file" >"$copy/$(basename "$file")"
    if cmp -s "$file" "$copy/$(basename "$file")"; then
      echo "run: $bench mutant $n changed nothing"
      fail=1
      continue
    fi
    if [ "$(diff "$file" "$copy/$(basename "$file")" | grep -c '^<')" != 1 ]; then
      echo "run: $bench mutant $n changed more than one line"
      fail=1
      continue
    fi
    mutated=${files/$file/$copy/$(basename "$file")}
    rm -f "$copy/built" "$copy/sim.log"
    # mutants run side by side, since each is a long Icarus run
    while [ "$(jobs -rp | wc -l)" -ge "${SIM_PARALLEL:-3}" ]; do wait -n; done
    ( iverilog -g2012 -o "$copy/sim.vvp" $mutated >"$copy/build.log" 2>&1 && touch "$copy/built" \
        && vvp -n "$copy/sim.vvp" >"$copy/sim.log" 2>&1 ) &
    launched+=("$n")
  done <<<"${mutants[$bench]:-}"
  wait
  for k in "${launched[@]}"; do
    copy=$out/$bench.mutant$k
    if [ ! -f "$copy/built" ]; then
      echo "run: $bench mutant $k does not build"; fail=1; continue
    fi
    verdict "$copy/sim.log" FAIL "$bench mutant $k"
  done
done

exit $fail
