#!/usr/bin/env bash
# ============================================================================
# ooc_all.sh : every unit out of context at a third above its clock
# ============================================================================
# Units run side by side, one nextpnr each. Prints one line per unit and
# "N passed, N failed".
set -uo pipefail
cd "$(dirname "$0")/.."

pkg=rtl/pkg/atb_pkg.sv
common="rtl/common/pipe_stage.sv rtl/common/pipe_reg.sv rtl/common/cdc_sync.sv rtl/common/cdc_count.sv rtl/common/cdc_handshake.sv rtl/common/async_fifo.sv rtl/common/sync_fifo.sv rtl/common/reset_sync.sv"
port="rtl/port/port_pkg.sv"

declare -A files clocks placers
files[region_table]="$pkg rtl/core/secded_pkg.sv rtl/core/secded.sv rtl/core/region_counters.sv rtl/core/region_table.sv"
clocks[region_table]="clk=120"
files[xlate_cache]="$pkg rtl/core/secded_pkg.sv rtl/core/secded.sv rtl/core/walker.sv rtl/core/xlate_cache.sv"
clocks[xlate_cache]="clk=120"
files[placement]="$pkg rtl/common/sync_fifo.sv rtl/core/placement_reader.sv rtl/core/placement_stage.sv rtl/core/placement.sv"
clocks[placement]="clk=120"
files[write_path]="$pkg rtl/core/write_path.sv"
clocks[write_path]="clk=120"
files[mac_rx]="$pkg $port rtl/port/mac_rx.sv"
clocks[mac_rx]="clk=167"
files[transport_rx]="$pkg $port $common rtl/port/transport_rx.sv"
clocks[transport_rx]="clk=167"
files[port_rx]="$pkg $port $common rtl/port/mac_rx.sv rtl/port/transport_rx.sv rtl/port/rx_buffer.sv rtl/port/link_monitor.sv rtl/port/port_rx.sv"
clocks[port_rx]="rx_clk=167 tx_clk=167 core_clk=120"
# The static placer's global placement does not converge on port_rx alone: it
# held a block RAM overlap of 50.0 % for 58,051 iterations (58 min) in the
# release run at commit 7ec8424. The heap placer places it in seconds.
placers[port_rx]=heap
files[port_tx]="$pkg $port $common rtl/port/port_tx.sv"
clocks[port_tx]="clk=167"
files[phy_regs]="$pkg $common rtl/port/phy_mgmt.sv rtl/port/phy_regs.sv"
clocks[phy_regs]="clk=120"
files[host_edge]="$pkg rtl/common/pipe_stage.sv rtl/host/host_edge.sv"
clocks[host_edge]="clk=120"
files[port_stats]="$pkg rtl/top/port_stats.sv"
clocks[port_stats]="clk=120"
files[sdram_channel]="$pkg $common $(ls rtl/sdram/*.sv)"
clocks[sdram_channel]="core_clk=120 sdram_clk=178"
files[host_block]="$pkg $common $(ls rtl/host/*.sv)"
clocks[host_block]="bridge_clk=133 core_clk=120 sdram_clk=178"

units=${*:-"${!files[@]}"}
mkdir -p build/ooc
for unit in $units; do
  ( OOC_PLACER=${placers[$unit]:-static} scripts/ooc.sh "$unit" "build/ooc/$unit" "${clocks[$unit]}" ${files[$unit]} > "build/ooc/$unit.txt" 2>&1
    echo $? > "build/ooc/$unit.status" ) &
done
wait

passed=0; failed=0
for unit in $units; do
  if [ "$(cat build/ooc/$unit.status)" = 0 ]; then
    passed=$((passed + 1)); echo "PASS $unit"
  else
    failed=$((failed + 1)); echo "FAIL $unit"
  fi
  grep -a "Max frequency\|ooc:" "build/ooc/$unit.txt" | sed 's/^/  /'
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
