# Place and route of the whole image

Each run places and routes `build/synth/current/atbara_top.json` with
`scripts/pnr.sh` (nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 8
--placer static`, the committed LPF, every clock constrained, no allow-fail
option). nextpnr-ecp5 reports setup slack only; it does not analyse hold, so
hold is judged by the I/O-cell registers on every external interface and by
the synchronizers on every crossing (see the clock plan).

## Run 1: no floorplan (commit 4f58c77 netlist)

Four seeds were started side by side. Seed 3 finished routing in 840 s of
router time; seeds 1, 2 and 4 were stopped in routing after about 35 minutes,
still congested. Seed 3 reported the following figures.

| clock | target | Fmax | result |
|---|---|---|---|
| core_clk | 90.00 MHz | 76.61 MHz | fail |
| sdram_clk | 133.33 MHz | 123.75 MHz | fail |
| rgmii1 rx | 125.02 MHz | 112.35 MHz | fail |
| rgmii0, 2, 3 rx | 125.02 MHz | 132.38, 143.53, 135.34 MHz | pass |
| tx_clk | 125.00 MHz | 175.25 MHz | pass |
| bridge_clk | 100.00 MHz | 110.62 MHz | pass |

Utilisation: 47,639 of 83,640 LUT cells (56%), 35,177 flip-flops, 109 of
208 EBRs, 4 of 4 PLLs, 9 global clocks (DCCA), 226 I/O.

The three failing paths were mostly routing (10.76 of 13.05 ns on core_clk,
7.15 of 8.08 ns on sdram_clk, 7.61 of 8.90 ns on rgmii1):

    core_clk  g_chan[1].u_sdram.u_rst_seen.sync -> link_up (10,71) -> (106,50)
              -> prio_room (106,50) -> (47,49) -> resp_fifo rd_valid
              -> u_host.u_host.fences_open        2.29 ns logic, 10.76 ns routing
    sdram_clk g_chan[0].u_sdram.sdram_rst (10,72) -> (122,51)
              -> g_chan[1] engine state           0.94 ns logic, 7.15 ns routing
    rgmii1    g_port[1].u_rx.u_transport count (44,45) -> (73,67) -> (103,67)
              -> last_page CE                     1.29 ns logic, 7.61 ns routing

Causes found in the netlist:
- Synthesis merged identical flops of the two channels (the synchronizers of
  one reset, fed by the same signal), so one channel's control logic ran
  through a flop placed beside the other channel, across the die.
- One reset flop per domain fed every unit of that domain in one cycle.
- The channel responses fed the host unit's fence counter combinationally.
- Without regions the static placer spread a port's receive logic over half
  the die.

Fixes for run 2: each unit takes its reset from its own registered copy
(`reset_copy`); synthesis marks the copies and every synchronizer flop keep,
so they are not merged; the channel responses are registered once at the top
before they fan out; `constraints/floorplan.py` puts each unit in a region
(ports under their pins with row 22, channels at the left and right edges,
host at the bottom with row 82, core in the middle with rows 46 and 70).

## Run 2: local resets, registered responses, floorplan (commit c4a672d)

All four seeds routed. Every clock but core_clk met its constraint on every
seed, as the following table shows (MHz).

| seed | core_clk (90) | sdram_clk (133.33) | rx 0 / 1 / 2 / 3 (125.02) | tx_clk (125) | bridge_clk (100) |
|---|---|---|---|---|---|
| 1 | 69.80 fail | 145.20 | 135.15 / 137.99 / 150.42 / 132.96 | 190.91 | 129.99 |
| 2 | 62.89 fail | 145.35 | 139.28 / 158.55 / 159.36 / 150.53 | 190.48 | 120.58 |
| 3 | 69.71 fail | 135.69 | 154.56 / 141.10 / 155.18 / 141.48 | 191.24 | 133.64 |
| 4 | 65.67 fail | 134.83 | 149.12 / 148.61 / 154.75 / 147.60 | 169.38 | 122.44 |

Two core_clk paths remained, again mostly routing:

    seeds 2, 4  u_host.u_host.cmd_field -> register decode and descriptor
                extent check -> CONTROL write enable -> port_enable flop,
                named after the port net and placed in the port region
                                                  2.02 ns logic, 13.89 ns routing
    seeds 1, 3  u_host.u_host.pte_chan -> channel B lane room (99,84)
                -> channel A lane command (30,69) -> host state (52,83)
                                                  1.65 ns logic, 12.69 ns routing

Fixes for run 3: the host unit decodes a command in a state of its own
before it executes it; the settings and status between the host unit and
the ports cross through one register each way; each channel's main and
priority lane enters through a registered valid and ready stage
(`pipe_stage`) placed beside the channel; the host region reaches up beside
the core.

## Run 3: host decode stage, host-port registers, lane pipe stages (commit a3f74af)

Placement finished on all four seeds with core_clk estimated at 58.1 to
59.8 MHz, against 44.1 to 47.1 MHz estimated in run 2, whose routed figures
came out 63 to 70 MHz. Routing was far more congested than in run 2: after
about 75 minutes of router time seed 4 still had 10,232 overused wires at
415,000 arcs (run 2's seed 2 finished at 285,000 arcs), and the other seeds
had 40,000 to 66,000. The run was stopped there, so it gives no routed
figure. Its last post-placement estimates were the following.

| clock | seed 4 estimate | target |
|---|---|---|
| core_clk | 59.83 MHz | 90.00 MHz |
| sdram_clk | 111.17 MHz | 133.33 MHz |
| rx 0 / 1 / 2 / 3 | 115.06 / 110.34 / 133.42 / 100.01 MHz | 125.02 MHz |
| tx_clk | 194.14 MHz | 125.00 MHz |
| bridge_clk | 114.73 MHz | 100.00 MHz |

The likely cause of the congestion, not yet confirmed by a run, is the host
region widened to overlap the core region, which let the host unit's logic
spread into the core's routing, and the 1,536 status flops added at the top
level without a region. The next run should keep the host region at the
bottom edge as in run 2 and keep the new registers and stages, which remove
the run 2 paths by construction.
