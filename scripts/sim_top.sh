#!/usr/bin/env bash
# ============================================================================
# sim_top.sh : build the top-level testbench and run cases against the model
# ============================================================================
# usage: scripts/sim_top.sh [-s verilator|icarus] [-t TIMEOUT_US] [-x US] [-j SEED] CASE...
#   CASE is a file under tests/cases/top/ (name with or without .py)
#   -x US    four-state run: the case runs until US microseconds and passes when
#            no control output is unknown after reset; the model is not compared
#   -j SEED  synchronizers take bit changes a cycle late at random (Verilator)
# Prints one line per case and "N passed, N failed".
set -euo pipefail
cd "$(dirname "$0")/.."

sim=verilator
timeout_us=3000
xcheck_us=
jitter_seed=
while getopts "s:t:x:j:" opt; do
  case $opt in
    s) sim=$OPTARG ;;
    t) timeout_us=$OPTARG ;;
    x) xcheck_us=$OPTARG ;;
    j) jitter_seed=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
[ $# -gt 0 ] || { echo "sim_top: no case given" >&2; exit 2; }

rtl=${SIM_DESIGN:-$(scripts/rtl_files.sh)}
tb="tb/prim/*.sv tb/top/tb_pattern.svh tb/top/tb_full.svh tb/top/tb_controls.svh tb/top/tb_ecc.svh tb/top/tb_rgmii_port.sv tb/top/tb_sdram.sv tb/top/tb_ft_host.sv tb/top/tb_mdio.sv tb/top/tb_race_probe.sv tb/top/tb_top.sv"
[ -z "${SIM_TB:-}" ] || tb=${tb//tb\/top\//$SIM_TB\/}
tb_files=$(ls $tb)
key=$(scripts/key.sh $rtl $tb_files scripts/sim_top.sh)
flags=${SIM_FLAGS:-}
[ -z "$jitter_seed" ] || flags="$flags +define+ATB_SYNC_JITTER"
[ -z "$flags" ] || key=$(echo "$key $flags" | sha256sum | cut -c1-16)
work=build/sim/$sim-$key
[ -z "$jitter_seed" ] || work=build/sim/$sim-jitter-$key
[ -z "$jitter_seed" ] || [ "$sim" = verilator ] || { echo "sim_top: -j needs verilator" >&2; exit 2; }
mkdir -p "$work"

# build, one at a time per key, because runs side by side share the folder
exec 9> "$work/lock"
flock 9
if [ ! -f "$work/done" ]; then
  sources="$rtl $(ls tb/prim/*.sv) tb/top/tb_rgmii_port.sv tb/top/tb_sdram.sv tb/top/tb_ft_host.sv tb/top/tb_mdio.sv tb/top/tb_race_probe.sv tb/top/tb_top.sv"
  [ -z "${SIM_TB:-}" ] || sources=${sources//tb\/top\//$SIM_TB\/}
  case $sim in
    verilator)
      verilator --binary --timing -O2 --x-assign unique --x-initial unique \
        -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
        --timescale 1ns/1ps --top-module tb_top -I${SIM_TB:-tb/top} -Itb/prim $flags \
        --Mdir "$work/obj" --build-jobs ${SIM_JOBS:-8} -o tb_top $sources > "$work/build.log" 2>&1 \
        || { tail -30 "$work/build.log"; echo "sim_top: verilator build failed"; exit 1; }
      ;;
    icarus)
      iverilog -g2012 -DFOUR_STATE_ONLY -o "$work/tb_top.vvp" -s tb_top -I${SIM_TB:-tb/top} -Itb/prim \
        ${sources/tb\/top\/tb_race_probe.sv/} > "$work/build.log" 2>&1 \
        || { tail -30 "$work/build.log"; echo "sim_top: icarus build failed"; exit 1; }
      ;;
    *) echo "sim_top: unknown simulator $sim" >&2; exit 2 ;;
  esac
  touch "$work/done"
fi
flock -u 9

# run, SIM_PARALLEL cases side by side
run_one() {
  local name=$1
  local file=tests/cases/top/$name.py
  local run=${SIM_RUNS:-build/top}/$sim/$name
  rm -rf "$run"; mkdir -p "$run"
  python3 refmodel/gen.py "$file" "$run" > "$run/gen.txt"
  # a case may ask for a longer time-out than the one given
  local case_timeout_us run_timeout_us
  case_timeout_us=$(awk '$1 == "timeout_us" {print $2}' "$run/expect_misc.txt")
  run_timeout_us=$(( ${case_timeout_us:-0} > timeout_us ? ${case_timeout_us:-0} : timeout_us ))
  local cmd
  case $sim in
    verilator) cmd=("$work/obj/tb_top" "+case=$run" "+timeout_us=$run_timeout_us" "+verilator+coverage+file+$run/coverage.dat") ;;
    icarus)    cmd=(vvp -n "$work/tb_top.vvp" "+case=$run" "+timeout_us=$run_timeout_us") ;;
  esac
  [ -n "$xcheck_us" ] && cmd+=("+xcheck_us=$xcheck_us")
  [ -n "${XCHECK_PLANT:-}" ] && cmd+=("+xcheck_plant")
  [ -n "$jitter_seed" ] && cmd+=("+sync_seed=$jitter_seed")
  local start secs ok
  start=$(date +%s)
  if ! "${cmd[@]}" > "$run/sim.log" 2>&1; then
    echo "sim_top: simulator exited with an error" >> "$run/sim.log"
  fi
  secs=$(( $(date +%s) - start ))
  ok=1
  grep -q "^failures 0$" "$run/tb_status.txt" 2>/dev/null || ok=0
  if [ -n "$xcheck_us" ]; then
    grep "four-state check" "$run/sim.log" > "$run/check.txt" || { ok=0; echo "no four-state result" > "$run/check.txt"; }
  else
    PYTHONPATH=refmodel python3 -m atbara_ref.check "$run" > "$run/check.txt" 2>&1 || ok=0
  fi
  # a jitter run counts only if some bit change was taken late
  if [ -n "$jitter_seed" ]; then
    grep "^cdc_sync: jitter" "$run/sim.log" > "$run/jitter.txt" || true
    grep -Eq "reset synchronizers, [1-9][0-9]* of" "$run/jitter.txt" || { ok=0; echo "no synchronizer jitter reported" >> "$run/jitter.txt"; }
  fi
  {
    if [ $ok -eq 1 ]; then
      echo "PASS $name ($secs s) $(tail -1 "$run/check.txt")"
    else
      echo "FAIL $name ($secs s)"
      grep -h "tb_top:\|SDRAM\|FT:" "$run/sim.log" | head -10 || true
      head -12 "$run/check.txt"
    fi
    [ -z "$jitter_seed" ] || echo "  $(cat "$run/jitter.txt")"
  } > "$run/summary.txt"
  [ $ok -eq 1 ] && echo pass > "$run/verdict" || echo fail > "$run/verdict"
}

parallel=${SIM_PARALLEL:-1}
for case in "$@"; do
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do sleep 1; done
  if [ "$parallel" -gt 1 ]; then
    run_one "$(basename "${case%.py}")" &
  else
    run_one "$(basename "${case%.py}")"
    cat "${SIM_RUNS:-build/top}/$sim/$(basename "${case%.py}")/summary.txt"
  fi
done
wait

# verdicts in the order given
passed=0; failed=0
for case in "$@"; do
  run=${SIM_RUNS:-build/top}/$sim/$(basename "${case%.py}")
  [ "$parallel" -gt 1 ] && cat "$run/summary.txt" 2>/dev/null
  if [ "$(cat "$run/verdict" 2>/dev/null)" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    [ -f "$run/summary.txt" ] || echo "FAIL $(basename "${case%.py}") (no result)"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
