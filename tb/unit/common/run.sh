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
exit $status
