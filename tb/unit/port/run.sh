#!/usr/bin/env bash
# ============================================================================
# run.sh : port unit testbenches, clean runs and broken-input runs
# ============================================================================
# usage: tb/unit/port/run.sh [verilator|icarus]
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${UNIT_BUILD:-$root/build}/port/sim
mkdir -p "$out"
sim=${1:-verilator}
rtl=$root/rtl
tb=$root/tb/unit/port

common="$rtl/pkg/atb_pkg.sv $rtl/port/port_pkg.sv $rtl/common/cdc_sync.sv $rtl/common/reset_sync.sv
        $rtl/common/cdc_count.sv $rtl/common/cdc_handshake.sv $rtl/common/async_fifo.sv $rtl/common/pipe_stage.sv"
port="$rtl/port/mac_rx.sv $rtl/port/transport_rx.sv $rtl/port/rx_buffer.sv $rtl/port/link_monitor.sv
      $rtl/port/port_rx.sv $rtl/port/port_tx.sv"

declare -A sources=(
  [tb_port]="$common $port $tb/tb_port.sv"
  [tb_link_monitor]="$rtl/common/cdc_sync.sv $rtl/port/link_monitor.sv $tb/tb_link_monitor.sv"
  [tb_phy_mgmt]="$rtl/common/cdc_sync.sv $rtl/port/phy_mgmt.sv $tb/tb_phy_mgmt.sv"
)
declare -A broken=(
  [tb_port]="sync ack eight fcs ipsum udp rxer dup gap buffer backlog walk sweep region first open desc loss start data txfcs"
  [tb_link_monitor]="ppm stop window slow fast link int"
  [tb_phy_mgmt]="reset write int"
)

fail=0

build() {
  local top=$1 dir=$out/$sim/$1
  mkdir -p "$dir"
  if [ "$sim" = icarus ]; then
    iverilog -g2012 -I "$tb" -s "$top" -o "$dir/sim.vvp" ${sources[$top]} > "$dir/build.log" 2>&1
  else
    verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-PROCASSINIT \
      -I"$tb" --top-module "$top" -Mdir "$dir/obj" -o sim -j 2 ${sources[$top]} > "$dir/build.log" 2>&1
  fi
}

run() {
  local top=$1 dir=$out/$sim/$1; shift
  if [ "$sim" = icarus ]; then
    timeout 3600 vvp -n "$dir/sim.vvp" "$@"
  else
    timeout 3600 "$dir/obj/sim" "$@"
  fi
}

# Icarus 13 lacks queues of structs and ref arguments, which tb_port uses
if [ "$sim" = icarus ]; then
  tops="tb_link_monitor tb_phy_mgmt"
else
  tops="tb_port tb_link_monitor tb_phy_mgmt"
fi

for top in $tops; do
  if ! build "$top"; then
    echo "FAIL $top: build, see $out/$sim/$top/build.log"; fail=1; continue
  fi

  # clean run must pass
  run "$top" > "$out/$sim/$top/clean.log" 2>&1
  if grep -q "^PASS $top" "$out/$sim/$top/clean.log" && ! grep -q "ERROR" "$out/$sim/$top/clean.log"; then
    echo "PASS $top"
  else
    echo "FAIL $top, see $out/$sim/$top/clean.log"; fail=1
  fi

  # every broken input must be caught
  for name in ${broken[$top]}; do
    run "$top" "+broken=$name" > "$out/$sim/$top/broken_$name.log" 2>&1
    if grep -q "^FAIL $top" "$out/$sim/$top/broken_$name.log"; then
      echo "caught   $top +broken=$name: $(grep -m1 ERROR "$out/$sim/$top/broken_$name.log")"
    else
      echo "MISSED   $top +broken=$name"; fail=1
    fi
  done
done

exit $fail
