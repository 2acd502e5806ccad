#!/usr/bin/env bash
# ============================================================================
# run.sh : register bus and host boundary benches, clean and faulty
# ============================================================================
# usage: tb/unit/regbus/run.sh [BENCH...]
set -uo pipefail
cd "$(dirname "$0")/../../.."

out=${UNIT_BUILD:-build}/regbus
mkdir -p "$out"

declare -A sources=(
  [tb_phy_regs]="rtl/common/cdc_sync.sv rtl/port/phy_mgmt.sv rtl/port/phy_regs.sv tb/top/tb_mdio.sv"
  [tb_stats]="rtl/top/port_stats.sv rtl/top/core_stats.sv"
  [tb_reg_hop]="rtl/host/reg_hop.sv"
  [tb_host_edge]="rtl/common/pipe_stage.sv rtl/host/host_edge.sv"
)
declare -A faults=(
  [tb_phy_regs]="reset write id held sequence status int address race probe core_reset"
  [tb_stats]="counter pulse ecc other unmapped loss_or loss_ack loss_race loss_saturate"
  [tb_reg_hop]="mask valid reset"
  [tb_host_edge]="order stall depth quiesce posted event merge take"
)
# extra clean runs, each a case of its own
declare -A cases=(
  [tb_stats]="unmapped_offsets"
  [tb_host_edge]="event_burst"
)

benches=${*:-"tb_phy_regs tb_stats tb_reg_hop tb_host_edge"}

# builds side by side, one core each
for bench in $benches; do
  mkdir -p "$out/$bench"
  rm -f "$out/$bench/obj/sim"
  verilator --binary --timing -O2 -j 1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module "$bench" -Mdir "$out/$bench/obj" -o sim \
    rtl/pkg/atb_pkg.sv ${sources[$bench]} "tb/unit/regbus/$bench.sv" > "$out/$bench/build.log" 2>&1 &
done
wait

status=0
for bench in $benches; do
  dir=$out/$bench
  if [ ! -x "$dir/obj/sim" ]; then
    tail -20 "$dir/build.log"
    echo "FAIL $bench: build"; status=1; continue
  fi

  # clean runs must pass
  for name in clean ${cases[$bench]:-}; do
    args=()
    [ "$name" != clean ] && args=("+case=$name")
    timeout 600 "$dir/obj/sim" "${args[@]}" > "$dir/$name.log" 2>&1
    if grep -q "^PASS $bench" "$dir/$name.log"; then
      echo "PASS $bench $name"
    else
      echo "FAIL $bench $name: $(grep -m1 -E 'ERROR|FAIL' "$dir/$name.log")"; status=1
    fi
  done

  # every planted fault must make the bench fail
  for f in ${faults[$bench]}; do
    timeout 600 "$dir/obj/sim" "+fault=$f" > "$dir/fault_$f.log" 2>&1
    if grep -q "^PASS $bench" "$dir/fault_$f.log" || ! grep -q "^FAIL $bench" "$dir/fault_$f.log"; then
      echo "MISSED $bench fault $f"; status=1
    else
      echo "caught $bench fault $f: $(grep -m1 ERROR "$dir/fault_$f.log")"
    fi
  done
done
exit $status
