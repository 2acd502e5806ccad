#!/usr/bin/env bash
# ============================================================================
# run.sh : lookup unit testbenches in Verilator and Icarus
# ============================================================================
# usage: tb/unit/lookup/run.sh [secded|region_table|xlate_cache ...]
# A bench passes when it prints its PASS line. Every planted fault and every
# mutant copy of the design must make it print FAIL instead.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/lookup/sim
mkdir -p "$out"
cd "$root"

pkg="rtl/pkg/atb_pkg.sv rtl/core/secded_pkg.sv rtl/core/secded.sv"
declare -A sources=(
  [secded]="$pkg"
  [region_table]="$pkg rtl/core/region_table.sv"
  [xlate_cache]="$pkg rtl/core/walker.sv rtl/core/xlate_cache.sv"
)
declare -A plants=(
  [secded]="plant_single plant_double"
  [region_table]="plant=data plant=ecc plant=rate plant=scrub plant=count plant=event plant=race"
  [xlate_cache]="plant=hit plant=walk plant=fault plant=prefetch plant=rule plant=void plant=epoch plant=sweep plant=scrub plant=double plant=race plant=order plant=count"
)

# Each mutant is a sed expression on one file, and the bench must fail on it.
declare -A mutants=(
  [region_table]="rtl/core/region_table.sv|s/dec_single \&\& !stage_dirty\[DEC\] \&\& !write_hit\[DEC\];/dec_single;/
rtl/core/region_table.sv|s/ \&\& !(wr_en \&\& wr_index == scrub_index);/;/"
  [xlate_cache]="rtl/core/xlate_cache.sv|s/!stage_written\[ACT\] \&\& !write_hit\[ACT\];/1'b1;/
rtl/core/walker.sv|s/        active_void <= 1'b1;/        active_void <= 1'b0;/
rtl/core/walker.sv|s/resp_q\[read_channel\].tag == read_tag/1'b1/
rtl/core/xlate_cache.sv|s/(act_port \&\& act_hit \&\& !act_voided/(act_port \&\& !act_double \&\& !act_voided/
rtl/core/xlate_cache.sv|s/(!act_hit \&\& !act_double \&\& !act_voided \&\& !stage_collided\[ACT\])/(1'b1)/
rtl/core/xlate_cache.sv|s/(sweep_start || slot_epoch\[p\] != sweep_epoch)/sweep_start/"
)

benches=${*:-secded region_table xlate_cache}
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
    mutated=${files/$file/$copy/$(basename "$file")}
    rm -f "$copy/built" "$copy/sim.log"
    # mutants run side by side, since each is a long Icarus run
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
