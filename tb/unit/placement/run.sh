#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the placement unit testbench
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/placement/vl}
mkdir -p "$(dirname "$out")" "$out"
cases=${CASES:-"page straddle multi miss errors fences held lost lost_sync random sweep retry quiesce"}
srcs=${SRCS:-"$root/rtl/pkg/atb_pkg.sv $root/rtl/common/sync_fifo.sv $root/rtl/core/placement_reader.sv $root/rtl/core/placement_stage.sv $root/rtl/core/placement.sv $root/rtl/core/write_path.sv"}

verilator --binary --timing -O2 --timescale 1ns/1ps -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --top-module tb_placement -Mdir "$out" -o tb_placement -j "${VL_JOBS:-2}" \
  $srcs "$root/tb/unit/placement/tb_placement.sv" > "$out.build.log" 2>&1 \
  || { tail -20 "$out.build.log"; exit 1; }

fail=0
for c in $cases; do
  for seed in ${SEEDS:-1 2}; do
    log="$out/$c.$seed.log"
    "$out/tb_placement" +case="$c" +verilator+seed+"$seed" > "$log" 2>&1 || true
    if grep -q "^PASS $c" "$log"; then
      echo "PASS $c seed $seed"
    else
      echo "FAIL $c seed $seed"; grep -m5 -E "ERROR|FAIL" "$log" || tail -3 "$log"; fail=1
    fi
  done
done
# four-state check after reset
if [ -z "${SKIP_RESET:-}" ]; then
  iverilog -g2012 -o "$out.reset.vvp" $srcs "$root/tb/unit/placement/tb_placement_reset.sv" \
    > "$out.reset.build.log" 2>&1 || { tail -5 "$out.reset.build.log"; exit 1; }
  if vvp -n "$out.reset.vvp" | grep -q "^PASS reset"; then
    echo "PASS reset (Icarus)"
  else
    echo "FAIL reset (Icarus)"; fail=1
  fi
fi
exit $fail
