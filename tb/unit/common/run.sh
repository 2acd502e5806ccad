#!/usr/bin/env bash
# ============================================================================
# run.sh : shared primitive testbenches, clean and with a planted fault
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=build/common
mkdir -p "$out"
status=0
for skid in 1 0; do
  iverilog -g2012 -Ptb_pipe_stage.SKID=$skid -o "$out/tb_pipe_stage_$skid.vvp" \
    rtl/common/pipe_stage.sv tb/unit/common/tb_pipe_stage.sv || exit 1
  vvp -n "$out/tb_pipe_stage_$skid.vvp" > "$out/clean_$skid.log" 2>&1
  vvp -n "$out/tb_pipe_stage_$skid.vvp" +plant=1 > "$out/plant_$skid.log" 2>&1
  grep -q "^PASS tb_pipe_stage" "$out/clean_$skid.log" && echo "skid $skid clean: PASS" \
    || { echo "skid $skid clean: FAIL"; status=1; }
  grep -q "^FAIL tb_pipe_stage" "$out/plant_$skid.log" && echo "skid $skid planted: caught" \
    || { echo "skid $skid planted: MISSED"; status=1; }
done

# async_fifo in both full modes, and copies with a full flag that is late
# to see a write or not used at all, which must fail
mutants=("s/full_q <= wptr_next ==/full_q <= wptr ==/" "s/assign push     = wr_en \&\& !wr_full;/assign push = wr_en;/")
for registered in 0 1; do
  iverilog -g2012 -Ptb_async_fifo.FULL_REGISTERED=$registered -o "$out/tb_async_fifo_$registered.vvp" \
    rtl/common/cdc_sync.sv rtl/common/async_fifo.sv tb/unit/common/tb_async_fifo.sv || exit 1
  vvp -n "$out/tb_async_fifo_$registered.vvp" > "$out/fifo_clean_$registered.log" 2>&1
  grep -q "^PASS tb_async_fifo" "$out/fifo_clean_$registered.log" \
    && echo "fifo registered $registered clean: PASS $(grep -m1 'sent,' "$out/fifo_clean_$registered.log")" \
    || { echo "fifo registered $registered clean: FAIL"; status=1; }
  for m in 0 1; do
    [ $registered = 0 ] && [ $m = 0 ] && continue
    sed "${mutants[$m]}" rtl/common/async_fifo.sv > "$out/async_fifo_mutant$m.sv"
    if cmp -s rtl/common/async_fifo.sv "$out/async_fifo_mutant$m.sv"; then
      echo "fifo mutant $m changed nothing"; status=1; continue
    fi
    iverilog -g2012 -Ptb_async_fifo.FULL_REGISTERED=$registered -o "$out/tb_async_fifo_m$m.vvp" \
      rtl/common/cdc_sync.sv "$out/async_fifo_mutant$m.sv" tb/unit/common/tb_async_fifo.sv || exit 1
    vvp -n "$out/tb_async_fifo_m$m.vvp" > "$out/fifo_mutant${m}_$registered.log" 2>&1
    grep -q "^FAIL tb_async_fifo" "$out/fifo_mutant${m}_$registered.log" \
      && echo "fifo registered $registered mutant $m: caught" \
      || { echo "fifo registered $registered mutant $m: MISSED"; status=1; }
  done
done
# Crossings whose write clock stops during a reset, and copies whose write
# sides clear only on their own clock, which must fail.
stop_rtl="rtl/pkg/atb_pkg.sv rtl/common/cdc_sync.sv rtl/common/reset_sync.sv rtl/common/pipe_stage.sv
          rtl/common/cdc_handshake.sv"
mkdir -p "$out/stop_plant"
sed 's/ or posedge wr_rst//' rtl/common/async_fifo.sv > "$out/stop_plant/async_fifo.sv"
sed 's/ or posedge src_rst//' rtl/common/cdc_count.sv > "$out/stop_plant/cdc_count.sv"
sed 's/ or posedge wr_rst//' rtl/host/bridge.sv > "$out/stop_plant/bridge.sv"
sed 's/ or posedge rst_in//' rtl/common/reset_copy.sv > "$out/stop_plant/reset_copy.sv"
for build in clean plant; do
  if [ $build = clean ]; then
    files="rtl/common/async_fifo.sv rtl/common/cdc_count.sv rtl/host/bridge.sv rtl/common/reset_copy.sv"
  else
    files="$out/stop_plant/async_fifo.sv $out/stop_plant/cdc_count.sv $out/stop_plant/bridge.sv
           $out/stop_plant/reset_copy.sv"
    cmp -s rtl/host/bridge.sv "$out/stop_plant/bridge.sv" && { echo "clock stop plant changed nothing"; status=1; }
  fi
  rm -rf "$out/stop_obj_$build"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_clock_stop \
    -Mdir "$out/stop_obj_$build" -o sim $stop_rtl $files tb/unit/common/tb_clock_stop.sv > "$out/stop_$build.build.log" 2>&1 \
    || { echo "clock stop $build: build failed"; status=1; continue; }
  "$out/stop_obj_$build/sim" > "$out/stop_$build.log" 2>&1
  if [ $build = clean ]; then
    grep -q "^PASS tb_clock_stop" "$out/stop_$build.log" && echo "clock stop clean: PASS" \
      || { echo "clock stop clean: FAIL"; status=1; }
  else
    grep -q "^FAIL tb_clock_stop" "$out/stop_$build.log" && echo "clock stop planted: caught" \
      || { echo "clock stop planted: MISSED"; status=1; }
  fi
done
exit $status
