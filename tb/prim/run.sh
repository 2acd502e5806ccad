#!/usr/bin/env bash
# ============================================================================
# run.sh : pin cell testbench in Icarus and Verilator
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/pins/sim
mkdir -p "$out"

sources=(
  "$root/tb/prim/ecp5_prims.sv"
  "$root/rtl/common/cdc_sync.sv"
  "$root/rtl/common/reset_sync.sv"
  "$root/rtl/io/clock_gen.sv"
  "$root/rtl/io/rgmii_rx_io.sv"
  "$root/rtl/io/rgmii_tx_io.sv"
  "$root/rtl/io/sdram_io.sv"
  "$root/rtl/io/bridge_io.sv"
  "$root/tb/prim/tb_io.sv"
)

# Icarus
iverilog -g2012 -o "$out/tb_io.vvp" -s tb_io "${sources[@]}"
vvp -n "$out/tb_io.vvp" | tee "$out/icarus.log"
grep -q "^tb_io: PASS" "$out/icarus.log"

# Verilator
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wall --top-module tb_io \
  -Mdir "$out/obj" -o tb_io "${sources[@]}" > "$out/verilator_build.log"
"$out/obj/tb_io" | tee "$out/verilator.log"
grep -q "^tb_io: PASS" "$out/verilator.log"
