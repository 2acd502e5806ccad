#!/usr/bin/env bash
# ============================================================================
# run.sh : shared primitive testbenches, clean and with a planted fault
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=build/common
mkdir -p "$out"
iverilog -g2012 -o "$out/tb_pipe_stage.vvp" rtl/common/pipe_stage.sv tb/unit/common/tb_pipe_stage.sv || exit 1
vvp -n "$out/tb_pipe_stage.vvp" > "$out/clean.log" 2>&1
vvp -n "$out/tb_pipe_stage.vvp" +plant=1 > "$out/plant.log" 2>&1
status=0
grep -q "^PASS tb_pipe_stage" "$out/clean.log" && echo "clean: PASS" || { echo "clean: FAIL"; status=1; }
grep -q "^FAIL tb_pipe_stage" "$out/plant.log" && echo "planted: caught" || { echo "planted: MISSED"; status=1; }
exit $status
