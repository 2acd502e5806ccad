#!/usr/bin/env bash
# ============================================================================
# sim_full.sh : build the top-level testbench and run full-length cases
# ============================================================================
# usage: scripts/sim_full.sh [-j JOBS] [-t TIMEOUT_US] [-s SEED] CASE...
#   CASE is a file under tests/cases/full/ (name with or without .py)
#   -s SEED  synchronizers take bit changes a cycle late at random
#   FULL_PLANT=data|drain|ring|completion|table|outside plants a fault in the
#   testbench checks, FULL_CHECK_PLANT=bar a bar that no run meets
set -euo pipefail
cd "$(dirname "$0")/.."

jobs=4
timeout_us=2000000
jitter_seed=
while getopts "j:t:s:" opt; do
  case $opt in
    j) jobs=$OPTARG ;;
    t) timeout_us=$OPTARG ;;
    s) jitter_seed=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
[ $# -gt 0 ] || { echo "sim_full: no case given" >&2; exit 2; }

rtl=$(scripts/rtl_files.sh)
tb_files=$(ls tb/prim/*.sv tb/top/*.sv tb/top/*.svh)
key=$(scripts/key.sh $rtl $tb_files scripts/sim_full.sh)
work=build/full/verilator-$key
flags=
if [ -n "$jitter_seed" ]; then
  flags=+define+ATB_SYNC_JITTER
  work=build/full/verilator-jitter-$key
fi
mkdir -p "$work"

# build, one builder at a time
exec 9> build/full/build.lock
flock 9
if [ ! -f "$work/done" ]; then
  sources="$rtl $(ls tb/prim/*.sv tb/top/*.sv)"
  verilator --binary --timing -O2 --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
    --timescale 1ns/1ps --top-module tb_top -Itb/top -Itb/prim $flags \
    --Mdir "$work/obj" --build-jobs ${FULL_BUILD_JOBS:-4} -o tb_top $sources > "$work/build.log" 2>&1 \
    || { tail -30 "$work/build.log"; echo "sim_full: verilator build failed"; exit 1; }
  touch "$work/done"
fi
flock -u 9

# one case
run_case() {
  local name=$1
  local run=${FULL_RUNS:-build/full/runs}/$name
  rm -rf "$run"; mkdir -p "$run"
  python3 refmodel/gen_full.py "tests/cases/full/$name.py" "$run" > "$run/gen.txt"
  local start=$(date +%s)
  local seed=()
  [ -z "$jitter_seed" ] || seed=("+sync_seed=$jitter_seed")
  "$work/obj/tb_top" "+case=$run" "+timeout_us=$timeout_us" "+full_plant=${FULL_PLANT:-}" "${seed[@]}" > "$run/sim.log" 2>&1 \
    || echo "sim_full: simulator exited with an error" >> "$run/sim.log"
  echo $(( $(date +%s) - start )) > "$run/wall_s.txt"
  # the whole-pool record of the short cases is not read here and can reach 600 MB
  rm -f "$run/pool.txt"
  PYTHONPATH=refmodel python3 -m atbara_ref.full_check "$run" > "$run/check.txt" 2>&1 || return 1

  # a jitter run counts only if some bit change was taken late
  if [ -n "$jitter_seed" ]; then
    grep "^cdc_sync: jitter" "$run/sim.log" > "$run/jitter.txt" || true
    grep -Eq "reset synchronizers, [1-9][0-9]* of" "$run/jitter.txt" \
      || { echo "no synchronizer jitter reported" >> "$run/jitter.txt"; return 1; }
  fi
}

# cases side by side
pids=()
names=()
for case in "$@"; do
  name=$(basename "${case%.py}")
  [ -f "tests/cases/full/$name.py" ] || { echo "sim_full: no case $name" >&2; exit 2; }
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 5; done
  run_case "$name" &
  pids+=($!)
  names+=("$name")
done

passed=0; failed=0
for i in "${!pids[@]}"; do
  name=${names[$i]}
  run=${FULL_RUNS:-build/full/runs}/$name
  if wait "${pids[$i]}"; then
    passed=$((passed + 1)); echo "PASS $name ($(cat $run/wall_s.txt) s) $(tail -1 $run/check.txt)"
  else
    failed=$((failed + 1)); echo "FAIL $name ($(cat $run/wall_s.txt 2>/dev/null) s)"
    grep -h "tb_top:\|tb_full:\|SDRAM\|FT:" "$run/sim.log" | head -10 || true
    grep -h "FAIL\|MISS" "$run/check.txt" | head -12 || true
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
