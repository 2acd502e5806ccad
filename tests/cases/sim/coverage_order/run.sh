#!/usr/bin/env bash
# ============================================================================
# run.sh : plain and line-coverage builds must load the same slots
# ============================================================================
# usage: tests/cases/sim/coverage_order/run.sh [-i]
#   -i  the slot index in its own signal, outside the select
set -uo pipefail
cd "$(dirname "$0")/../../../.."

define=
while getopts "i" opt; do
  case $opt in
    i) define=+define+INDEX_SIGNAL ;;
    *) exit 2 ;;
  esac
done

out=build/coverage_order${define:+_index}
rm -rf "$out"
mkdir -p "$out"
command -v verilator > /dev/null || { echo "coverage_order: verilator not found"; exit 1; }
verilator --version

# Builds with the flags of sim_top.sh, one of them with line coverage
for build in plain line; do
  flags=
  [ $build = line ] && flags=--coverage-line
  verilator --binary --timing -O2 --x-assign unique --x-initial unique -Wno-fatal $flags $define \
    --Mdir "$out/$build" --build-jobs "${SIM_JOBS:-4}" -o sim \
    tests/cases/sim/coverage_order/coverage_order.sv > "$out/$build.build.log" 2>&1 \
    || { tail -20 "$out/$build.build.log"; echo "coverage_order: $build build failed"; exit 1; }
  (cd "$out" && "./$build/sim") > "$out/$build.log" 2>&1
  grep "^loads" "$out/$build.log" > "$out/$build.result" \
    || { echo "coverage_order: $build run gave no result"; exit 1; }
  echo "$build: $(cat "$out/$build.result")"
done

# Verdict
if ! cmp -s <(grep "^slot" "$out/plain.log") <(grep "^slot" "$out/line.log"); then
  diff <(grep "^slot" "$out/plain.log") <(grep "^slot" "$out/line.log") | sed 's/^/  /'
  echo "coverage_order: FAIL, the two builds load different slots"
  exit 1
fi
if ! grep -q "wrong 0$" "$out/plain.result"; then
  echo "coverage_order: FAIL, both builds load wrong slots"
  exit 1
fi
echo "coverage_order: PASS, both builds load every slot right"
