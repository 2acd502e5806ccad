# Out-of-context timing of the port units

Each port unit was synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context` against 167 MHz for the receive and transmit clocks and 120 MHz for the core clock. The single units ran through `scripts/ooc.sh` with the static placer. The whole receive path (`port_rx`) did not finish with the static placer, so its figure comes from the heap placer (section 3). Only the default seed was run, except for one second seed of `port_rx`.

## 1. Results

The final figures are listed below. Cell counts are nextpnr's figures before packing, so TRELLIS_COMB includes both halves of every carry cell and the LUTs of the distributed RAM.

| unit | placer | clock | Fmax | target | TRELLIS_COMB | TRELLIS_FF | RAMW | DP16KD |
|---|---|---|---|---|---|---|---|---|
| mac_rx | static | rx_clk | 210.93 MHz | 167 MHz | 453 | 441 | 0 | 0 |
| transport_rx | static | rx_clk | 193.39 MHz | 167 MHz | 915 | 921 | 16 | 0 |
| port_tx | static | tx_clk | 206.61 MHz | 167 MHz | 508 | 394 | 0 | 0 |
| link_monitor | static | rx_clk / core_clk | 759.30 / 306.18 MHz | 167 / 120 MHz | 114 | 63 | 0 | 0 |
| rx_buffer | static | core_clk (read) | 181.55 MHz | 120 MHz | 40 | 37 | 0 | 8 |
| phy_mgmt, four PHYs | static | core_clk | 161.50 MHz | 120 MHz | 789 | 469 | 0 | 0 |
| port_rx, whole path | heap | rx_clk | 174.92 MHz | 167 MHz | 2,388 | 3,174 | 67 | 13 |
| | | core_clk | 164.53 MHz | 120 MHz | | | | |
| | | tx_clk | 193.99 MHz | 167 MHz | | | | |

```
port_rx  Info: Max frequency for clock   'tx_clk': 193.99 MHz (PASS at 167.00 MHz)
port_rx  Info: Max frequency for clock 'core_clk': 164.53 MHz (PASS at 120.00 MHz)
port_rx  Info: Max frequency for clock   'rx_clk': 174.92 MHz (PASS at 167.00 MHz)
```

The same netlist with `--seed 2` gave rx_clk 184.03 MHz, core_clk 161.16 MHz and tx_clk 237.98 MHz. The rx_clk critical path of the default-seed run starts at the payload length register of the transport receiver and ends on the enable of the previous-page register (5.72 ns).

The rx_buffer write port has no register-to-register path of its own (its inputs go straight into the EBR), so `scripts/ooc.sh` reports no wr_clk figure for it and exits nonzero. In `port_rx` the write address and data are registered in `transport_rx` and are covered by the rx_clk figure.

One port (`port_rx` with `port_tx`) takes about 2,900 TRELLIS_COMB cells against the specification's 3,500 LUTs for a port's MAC, FIFOs, counters and transport receiver. The 13 EBRs are the receive buffer (8) and the 64-entry descriptor FIFO (5, see section 4).

## 2. Receive path runs

The first `port_rx` run with the heap placer missed rx_clk at 166.89 MHz. The buffer write enable compared the payload index (`position - 32`) with the last payload index, so a mux, a subtractor and an 11-bit compare sat in one cycle. The write now keys on `count` with the last position and a base address precomputed during the header. The next run missed at 166.64 MHz on the walk-limit status, where the distributed-RAM read of the per-frame page sums fed an 8-bit subtractor. The read is now registered first. The third run reached 170.27 MHz after the frame end (`pkt_end` into the reply and ACK-coalescing logic) was registered once. The last change moved the admission stage strobes from the muxed position onto `count`.

| run | change | rx_clk Fmax |
|---|---|---|
| 1 | first full path | 166.89 MHz |
| 2 | buffer write on count, base precomputed | 166.64 MHz |
| 3 | page-sum read registered, frame end registered | 170.27 MHz |
| 4 | header stage strobes on count | 172.74 MHz |
| 5 | enum assignments rewritten for Icarus (same logic) | 164.80 MHz |
| 6 | MAC header checks on a one-hot byte marker | 174.92 MHz |

Run 5 shows the placement spread of the heap placer on equivalent logic, about 8 MHz. Its critical path was the MAC header check, where an 11-bit index decode and two 16-bit compares fed the enable of `header_ok`. A one-hot byte marker and registered compares now feed it.

Before these runs `mac_rx` alone reached 168.86 MHz, limited by the IPv4 length subtractor and compares feeding the header check, and `port_tx` reached 171.73 MHz through a 74-way byte select behind a subtractor. The MAC now registers the length-derived limits two bytes after the length field and tracks the transport bytes with a window flag (196.85 MHz, 210.93 MHz after the run 6 change). The transmitter selects a 64-bit group of the header first and its byte one cycle later (206.23 MHz).

## 3. Static placer on the whole path

Three `port_rx` runs with `--placer static` did not finish. Two runs with the descriptor FIFO in EBR stayed at `overlap: ... RAM=30.8%` (4 of 13 EBRs) through thousands of placer iterations and were stopped after about 9 and 13 minutes. A run with the descriptor FIFO in distributed RAM stayed at `RAM=50.0%` (4 of 8) and was stopped after about 5 minutes. The receive buffer alone places with the static placer in seconds. The cause was not found. The figures in section 1 for `port_rx` are therefore from the heap placer and are not the flow that the other units use.

## 4. Descriptor FIFO mapping

The shared `async_fifo` has a synchronous read, so yosys maps the 64 x 168-bit descriptor FIFO to five DP16KD blocks. The specification places this FIFO in distributed RAM and budgets no block RAM for the MAC. A copy of `async_fifo` with `ram_style = "distributed"` on its memory, synthesized alone at this size, took 168 TRELLIS_DPR16X4 and 549 LUT4 instead of five EBRs. The shared primitive was left unchanged, and the choice is open.

## 5. Not checked

Only the default seed was routed, except for one second seed of the final `port_rx` netlist. Paths from input ports and to output ports, and the crossing paths between clocks, were not examined. `port_rx` was not run with the static placer to completion.

## 6. Register targets and sweep admission (commit 294d02f)

`transport_rx` now counts a new page when the region changes and for every
frame of a region under sweep. The PHY management registers (`phy_regs`,
which holds `phy_mgmt`) and the core-side port counters (`port_stats`) are
new units on the register bus. The figures are listed below.

| unit         | target  | Fmax       | TRELLIS_COMB | TRELLIS_FF |
|--------------|---------|------------|--------------|------------|
| transport_rx | 167 MHz | 186.81 MHz | 951          | 933        |
| phy_regs     | 120 MHz | 173.19 MHz | 1,088        | 771        |
| port_stats   | 120 MHz | 348.07 MHz | 554          | 132        |

`port_rx` itself (receive buffer, descriptor FIFO with its new reset, the
link monitor with its cause latch) was not rerun.

## 7. Release run (commit 7ec8424) and the heap placer for `port_rx`

In the release run `make ooc` placed every unit with the static placer.
Twelve units met their targets within about two minutes (the figures are in
the release record, `runs/release/release-1.0.md`). `port_rx` stayed in the
static placer's global placement at `RAM=50.0%` overlap (4 of its 8 DP16KD)
for 58,051 iterations and was stopped by hand after 58 minutes, so the
stage has no figure for it and misses its bar in the record. This is the
stall of section 3, now with the descriptor FIFO in distributed RAM.

`scripts/ooc.sh` now stops place and route at a limit (20 minutes unless
`OOC_LIMIT_S` is given) and fails with the count of global-placement
iterations, and `scripts/ooc_all.sh` places `port_rx` with the heap placer.
The limit was seen to fail: `OOC_LIMIT_S=120` on `port_rx` with the static
placer stopped after 1,771 iterations with "nextpnr stopped at the limit of
120 s" and exit 1. `scripts/ooc_all.sh port_rx` with the heap placer, on the
RTL of commit 7ec8424, passed:

```
PASS port_rx
  ooc: port_rx, placer heap, limit 1200 s
  Info: Max frequency for clock   'rx_clk': 176.71 MHz (PASS at 167.00 MHz)
  Info: Max frequency for clock   'tx_clk': 261.23 MHz (PASS at 167.00 MHz)
  Info: Max frequency for clock 'core_clk': 180.18 MHz (PASS at 120.00 MHz)
```

It used 4,005 TRELLIS_COMB, 3,611 TRELLIS_FF, 235 TRELLIS_RAMW and 8 DP16KD.
The heap placer is still not the flow of the other units, and the cause of
the static placer's stall on this unit alone was not found; on the full
device the same logic places with the static placer in every seed.

## 8. Registered full flags of the port FIFOs

Both FIFOs of `port_rx` now have a registered full flag, so neither write
enable waits on the compare of the crossed read pointer. With the RTL of
commit 7ec8424 the rx_clk path of `port_rx` was the descriptor FIFO's full
compare, from the write pointer through five LUTs to the write enable of its
distributed RAM. The figures of `scripts/ooc_all.sh xlate_cache port_rx
transport_rx` before and after the change are listed below (heap placer for
`port_rx`, seed 1).

| unit         | clock    | target  | before     | after      |
|--------------|----------|---------|------------|------------|
| port_rx      | rx_clk   | 167 MHz | 176.71 MHz | 183.62 MHz |
| port_rx      | tx_clk   | 167 MHz | 261.23 MHz | 205.13 MHz |
| port_rx      | core_clk | 120 MHz | 180.18 MHz | 159.01 MHz |
| transport_rx | clk      | 167 MHz | 186.81 MHz | 186.81 MHz |
| xlate_cache  | clk      | 120 MHz | 134.37 MHz | 132.63 MHz |

`port_rx` used 4,012 TRELLIS_COMB and 3,615 TRELLIS_FF after the change.
With only the descriptor FIFO's flag registered, the answer FIFO's own full
compare set rx_clk at 143.72 MHz (6.02 ns of routing in 6.96 ns), so it has
the flag as well. After the change the rx_clk path runs from the transport's
byte count to its header registers.

The heap placer's result on this unit moves with the seed by more than the
margin. The same netlists were placed with seeds 2 and 3 by hand (same
arguments, `--seed` added), as listed below.

| netlist          | seed 1                | seed 2                | seed 3                |
|------------------|-----------------------|-----------------------|-----------------------|
| commit 7ec8424   | rx 176.71             | rx 163.96 fail        | rx 166.14 fail        |
| final            | rx 183.62, tx 205.13  | rx 168.27, tx 243.66  | rx 172.86, tx 163.13 fail |

Every rx_clk miss of the old netlist was the descriptor FIFO's write enable,
and no run of the new one has that path. The tx_clk miss of seed 3 is the
answer FIFO's read side, from its read pointer through the fetch test
against the crossed write pointer to the enable of its output register.
`scripts/ooc_all.sh` keeps seed 1.
