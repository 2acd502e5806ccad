#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the host unit testbench, then the fault runs
# ============================================================================
# usage: tb/unit/host/run.sh [FAULT...]
# Without arguments it runs the clean case and every planted fault. A clean
# run must print PASS, and a fault run must fail.
set -uo pipefail
cd "$(dirname "$0")/../../.."

out=${UNIT_BUILD:-build}/host/tb
mkdir -p "$out"
verilator --binary --timing -j 2 -Wno-fatal -Wno-MULTIDRIVEN --top-module tb_host \
  -Mdir "$out/obj" -o tb_host \
  rtl/pkg/atb_pkg.sv rtl/common/*.sv rtl/host/*.sv \
  tb/unit/host/chip_model.sv tb/unit/host/tb_host.sv > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; echo "host tb: build failed"; exit 1; }

faults=${*:-"reg dr6 quiesce early_fence drain_data overflow cpl posted aborted ring ring_full txe bus_data bus_write bus_wait bus_ro turn turn_starve hunt marker rec_drop sdram_drop skip purge guard notice loss_hold up_pending early_abort filler stripe_filler number notice_number notice_wait barrier_drain drain_keep kept_marker"}
status=0

"$out/obj/tb_host" > "$out/clean.log" 2>&1
if grep -q "^PASS tb_host" "$out/clean.log"; then
  echo "clean: PASS"
else
  grep -E "ERROR|FAIL" "$out/clean.log" | head -20
  echo "clean: FAIL"; status=1
fi

# A fault counts as caught only by an error that the clean run did not show,
# so a known miss in the clean run cannot hide a missed fault.
grep -E 'ERROR|time-out' "$out/clean.log" > "$out/clean_errors.txt"
for f in $faults; do
  "$out/obj/tb_host" +fault="$f" > "$out/fault_$f.log" 2>&1
  first=$(grep -E 'ERROR|time-out' "$out/fault_$f.log" | grep -vxF -f "$out/clean_errors.txt" | head -1)
  if grep -q "^PASS tb_host" "$out/fault_$f.log" || [ -z "$first" ]; then
    echo "fault $f: not caught"; status=1
  else
    echo "fault $f: caught, $first"
  fi
done
exit $status
