#!/usr/bin/env bash
# ============================================================================
# run.sh : clock crossing benches, plain and with synchronizer jitter
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../../.."

out=${UNIT_BUILD:-build}/crossing
mkdir -p "$out"

rtl="rtl/pkg/atb_pkg.sv rtl/port/port_pkg.sv rtl/common/cdc_sync.sv rtl/common/reset_sync.sv
     rtl/common/cdc_count.sv rtl/common/cdc_handshake.sv rtl/common/async_fifo.sv rtl/common/pipe_stage.sv
     rtl/port/mac_rx.sv rtl/port/transport_rx.sv rtl/port/rx_buffer.sv rtl/port/link_monitor.sv
     rtl/port/port_rx.sv"

# builds side by side
declare -A defines=([plain]="" [jitter]="+define+ATB_SYNC_JITTER")
for build in plain jitter; do
  mkdir -p "$out/$build"
  rm -f "$out/$build/obj/sim"
  verilator --binary --timing --timescale 1ps/1ps -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -Wno-PROCASSINIT ${defines[$build]} --top-module tb_counter_copy -Mdir "$out/$build/obj" -o sim \
    $rtl tb/unit/crossing/tb_counter_copy.sv > "$out/$build/build.log" 2>&1 &
done
wait

status=0
for build in plain jitter; do
  dir=$out/$build
  if [ ! -x "$dir/obj/sim" ]; then
    tail -20 "$dir/build.log"
    echo "FAIL tb_counter_copy $build: build"; status=1; continue
  fi

  # clean runs must pass
  for seed in 1 2 3; do
    log=$dir/clean_$seed.log
    timeout 900 "$dir/obj/sim" "+seed=$seed" "+sync_seed=$seed" > "$log" 2>&1
    if grep -q "^PASS tb_counter_copy" "$log"; then
      echo "PASS tb_counter_copy $build seed $seed: $(grep -m1 'core cycles checked' "$log")"
    else
      echo "FAIL tb_counter_copy $build seed $seed: $(grep -m1 -E 'ERROR|FAIL' "$log")"; status=1
    fi
  done
  [ "$build" = plain ] || grep -h "^cdc_sync: jitter" "$dir/clean_1.log" || { echo "FAIL no jitter reported"; status=1; }

  # the link monitor in charge, a clean case of its own
  log=$dir/monitor.log
  timeout 900 "$dir/obj/sim" "+case=monitor" "+sync_seed=1" > "$log" 2>&1
  if grep -q "^PASS tb_counter_copy" "$log"; then
    echo "PASS tb_counter_copy $build monitor: $(grep -m1 'core cycles checked' "$log")"
  else
    echo "FAIL tb_counter_copy $build monitor: $(grep -m1 -E 'ERROR|FAIL' "$log")"; status=1
  fi

  # every planted fault must make the bench fail, the torn copy only with jitter
  faults="stall late"
  [ "$build" = jitter ] && faults="$faults binary"
  for f in $faults; do
    log=$dir/fault_$f.log
    timeout 900 "$dir/obj/sim" "+fault=$f" > "$log" 2>&1
    if grep -q "^PASS tb_counter_copy" "$log" || ! grep -q "^FAIL tb_counter_copy" "$log"; then
      echo "MISSED tb_counter_copy $build fault $f"; status=1
    else
      echo "caught tb_counter_copy $build fault $f: $(grep -m1 ERROR "$log")"
    fi
  done

  # the torn copy in the plain build, for the record
  if [ "$build" = plain ]; then
    timeout 900 "$dir/obj/sim" "+fault=binary" > "$dir/fault_binary.log" 2>&1
    echo "note tb_counter_copy plain fault binary: $(grep -m1 -E '^PASS|^FAIL' "$dir/fault_binary.log")"
  fi
done
exit $status
