# Place and route of the whole image

Each run places and routes `build/synth/current/atbara_top.json` with
`scripts/pnr.sh` (nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 8
--placer static`, the committed LPF, every clock constrained, no allow-fail
option). The router is router1 unless `--router router2` or `PNR_ROUTER` is
given, and the router is part of the run key. For every seed,
`scripts/pnr_report.py` writes `figures.txt` (setup and hold per clock) and
`scripts/check_cdc.py` writes `crossings.txt` (routed delay of every clock
crossing and the synchronizer check on the netlist). A seed passes only when
routing finished, every clock meets its setup constraint and the tool flags no
hold violation. A log without the routed timing report, or with a line the
parser does not know, fails the seed. Since run 14 each seed is stopped
after 80 minutes (`PNR_LIMIT`), and a stopped seed fails. `placement.png`
shows the committed seed of the latest release run (run 34).

## Hold analysis of nextpnr-ecp5 0.11.1

nextpnr-ecp5 0.11.1 runs a hold (minimum delay) check in its last timing
analysis after routing. It was read in the nextpnr source (timing analyser,
functions `get_min_delay_violations`, `walk_forward` and
`build_critical_path_report`, the context's `getNetinfoRouteDelay`, and the
ECP5 `getPortClockingInfo`) and tried on small designs placed on the
LFE5U-85F, speed 8, CABGA554. The check works as follows.

* Only register inputs are endpoints (slice DI, M, CE and LSR, distributed
  RAM write pins, block RAM inputs and I/O register inputs).
* A path is checked only when its launch and capture clock are the same net
  and edge, or are related, that is derived from one net through
  combinational cells. Paths from pins, paths to pins, paths between
  unrelated clocks and paths between the two edges of one clock are never
  checked.
* The arrival uses the minimum clock-to-Q and cell delays but the same routed
  delay as setup, which is the sum of the maximum pip delays.
* The hold times come from the speed 8 cell data (0.232 ns for slice DI and
  M, 0.116 ns for CE, 0.323 ns at most for a DP16KD input). I/O registers are
  given zero hold.
* Clock skew is the routed delay of the clock net to each register, but the
  delay of a global clock net is taken as zero, so every path on a global
  clock is analysed without skew.
* Between related clocks the tool adds the delay of the cells that derive one
  clock from the other (routing excluded) with the opposite sign to the
  physical one. It flags the path whose launch clock is late and credits the
  path whose capture clock is late, which is the one at risk.
* The log lists violations only (`N Hold/min time violations`, then up to ten
  paths, each as an error naming the clock or the pair), and any violation
  makes the exit status 1 unless `--timing-allow-fail` is given. The
  `--report` file has no hold figure. With `--detailed-timing-report` it has
  the minimum and maximum arrival at every endpoint.

The small designs gave the following results (scratch builds, not kept in the
repository).

| design | result |
|---|---|
| 64-flop shift register, clock on a global | exit 0, no hold line, earliest arrival 0.645 ns (0.328 ns clock-to-Q and 0.317 ns routing; the latest is 0.711 ns with the same 0.317 ns of routing) |
| same, `--no-promote-globals`, stages split between two far regions | setup path shows `clk-skew 4.62`, no hold line (its data route of 5.34 ns is longer than the skew) |
| flop pair, one clock derived from the other through one LUT4 | every clock passes setup, one hold violation, exit 1, `0 warnings, 1 error` |
| same through eight LUT4 cells | `Clock to clock delay ... 1.44 ns` (8 x 0.18 ns), `Max frequency for posedge c[8] -> posedge clk: -694.44 MHz (FAIL ...)` |

The hold violation of the one-LUT design reads:

    ERROR: Hold/min time violation for path 'posedge c[1]' -> 'posedge clk$TRELLIS_IO_IN':
    Info: clk-to-clk -0.18 -0.18 Net  (57,2) -> (56,2)
    Info:   clk-skew -0.55 -0.73 Net  (57,2) -> (56,2)
    Info:   clk-to-q  0.33 -0.40 Source b_TRELLIS_FF_Q.Q
    Info:    routing  0.52  0.12 Net b (57,2) -> (56,2)
    Info:       hold -0.23 -0.11 Source e_TRELLIS_FF_Q.M

Every clock of this design is promoted to a global net (the logs of runs 1
and 2 name all nine as `$glbnet$`), and none is derived from another in
fabric. The tool's check therefore covers every same-clock register path, but
without skew, and with no skew it cannot fail, because the smallest slice
clock-to-Q (0.328 ns) already exceeds the largest hold time (0.323 ns). No run
has printed a hold line. Hold is therefore reported and judged as in the
following table.

| paths | figure in `figures.txt` | how hold is judged |
|---|---|---|
| within one global clock | violations flagged by the tool, and the earliest arrival from the detailed report less 0.323 ns | the tool's check, plus the printed margin, which is what is left for the skew of the global clock tree; the tool gives no skew figure for it |
| between clocks | none | not a hold question, because every crossing is resynchronized, and the routed delays are bounded in `crossings.txt` |
| I/O | none, the tool never analyses them | the interface budgets of the clock plan, section 3, whose assumed figures are marked |
| tx_clk_90 | no paths within the clock | its only load is the TXC output register, covered by the RGMII transmit budget |

A design with related clocks fails `pnr_report.py`, because the tool's
setup and hold figures for that pair cannot be used. A clock that is not on a
global net also fails it.

## Clock crossings in run 2

`check_cdc.py` takes the crossings of section 5 of the clock plan, adds the
return direction of every `async_fifo` and `cdc_handshake`, and compares each
with the `Max delay` lines of the routed log. The bound is the plan's, one
period of the destination clock. A crossing without a report, a delay at or
above the bound, or a routed clock pair that the plan does not list fails.
The routed delay is a bound on the skew between the bits of a Gray pointer,
because every bit's delay lies between zero and the maximum. Pin inputs are
listed with their delay but have no bound in the plan.

On the four logs of run 2 every listed crossing is well inside its bound (the
largest is sdram_clk to core_clk, 4.62 ns against 11.11 ns, a reset-seen
synchronizer). One routed pair is missing from the plan: core_clk to tx_clk,
the port enable into each transmitter (`g_port[n].u_tx.u_enable`, a
`cdc_sync`). The plan needs that row.

With `--netlist`, the check also follows every register and RAM input of the
synthesized netlist back through LUTs and carry cells to its launching
registers, and requires each input that another clock launches to belong to
an instance of `cdc_sync`, `async_fifo`, `cdc_count`, `cdc_handshake` or
`reset_sync`. Instances are matched by name against the RTL, because the
flattened netlist keeps no module names. On the current netlist (synthesis
key 334d9fadb2c0ee48) it finds 492 inputs outside that library: the SDRAM lane
queues (`sdram_queue`, 344 inputs into sdram_clk) and response FIFOs
(`sdram_resp_fifo`, 148 inputs into core_clk) are dual-clock FIFOs of the
SDRAM unit, with `cdc_sync` on their pointers, where the plan names
`async_fifo`. It also finds the core_clk to tx_clk crossing above. The check
does not look at pin inputs, at paths through block RAM contents, or at what
a synchronizer's output drives, and it does not prove the FIFOs' pointer
coding. Neither the crossing faults nor this netlist result stop a seed from
passing in `pnr.sh`; they are printed with each seed.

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

## Runs 4 and 5: register bus and host stages, stopped in legalisation (commits cbede7d and 03bd50f)

Run 4 placed the netlist of commit cbede7d (register bus with registered
hops, host boundary stages, responses registered beside each channel, host
region back at the bottom edge) on seeds 1 and 2 with router1 and router2.
Run 5 placed the netlist of commit 03bd50f on seeds 3 and 4 with the static
placer and on seeds 1 and 2 with the heap placer. None reached routing. The
static placer stayed in its final legalisation for more than 45 minutes
(`Strict legalising 49765 cells...`, overlap COMB 14.7% against 10.6% in run
2), and the heap placer stopped at once:

    ERROR: Unable to find legal placement for cell
    'g_port[3].u_place.miss_stall_LUT4_D' of type 'TRELLIS_COMB' after 10001
    attempts, check constraints and utilisation.

The cell is the LUT in front of the miss-stall register of `port_stats`,
which sits in the port region. yosys names a LUT after its input net, so
this LUT carried the placement engine's name and was constrained to the core
region, while the packer puts a LUT and the register it feeds in one slice.
The slice then had two regions and no legal location. A scan of the packed
netlist found 167 such pairs, all at the new registered boundaries.

Fix for run 6: `constraints/floorplan.py` gives each LUT that feeds a
register's data input the register's region, and prints how many it moved.
A check on the run 5 netlist left no pair in two regions. The PHY management
registers are no longer constrained, because their pins are spread along
the whole top edge.

## Run 6: LUT and register pairs in one region (netlist of commit e6814eb)

With the floorplan fix of runs 4 and 5, all four seeds placed. Seeds 1 and 3
routed, and seeds 2 and 4 were stopped in routing once the first two showed
the cause below. The routed figures are listed in the following table (MHz,
hold as flagged by the tool).

| seed | core_clk (90) | bridge_clk (100) | sdram_clk (133.33) | rx 0 / 1 / 2 / 3 (125.02) | tx_clk (125) | hold |
|---|---|---|---|---|---|---|
| 1 | 76.16 fail | 91.73 fail | 142.80 | 163.32 / 151.54 / 148.65 / 159.41 | 180.34 | none flagged |
| 3 | 68.67 fail | 88.18 fail | 139.96 | 126.34 / 140.75 / 134.37 / 141.46 | 191.57 | none flagged |

Every clock crossing was within the clock plan's bound on both seeds. Both
seeds failed core_clk on the same path, and bridge_clk on a new one:

    core_clk   u_host.u_host.pte_chan -> (95,83) g_chan[1].u_prio_stage.in_data
               LUTs -> (29,81) g_chan[0].u_prio_stage.in_data LUTs
               -> prio_cmd (96,83) -> host command state (77,90)
                                          1.84 ns logic, 11.30 ns routing
    bridge_clk u_bridge.u_core_held (56,91) -> rx_room (105,92) -> pin
               sequencer -> data_out mux (30,86) -> ft_data[16] I/O register
               (0,92)                     1.58 ns logic, 9.33 ns routing

The host unit's priority-lane merge takes its LUT names from the inputs of
the lane stages, so the floorplan put that logic beside each channel, and a
grant crossed the die twice. The bridge drives its pins from I/O-cell
registers since commit 8d28d67, so the sequencer and the data multiplexer now
reach pins at both ends of the bottom edge (the data bus is split between its
left and right corners) inside one cycle, and the bridge logic had been
placed at the right end.

Fixes for run 7, in the floorplan only: the priority-lane stages go to the
host region and the main-lane stages to the core region, each in the region
of the unit that drives it, and a bridge region (36, 80) to (90, 94) holds the
bridge in the middle of the bottom edge, between the two halves of its bus.

## Run 7: lane stages and bridge placed by the floorplan (netlist of commit 294d02f)

Run 7 used the netlist of the final RTL of that point (commit 294d02f) with
the floorplan fixes of run 6. Seeds 3 and 4 routed. Seeds 1 and 2 were
stopped in routing once seeds 3 and 4 had shown the next paths, with
post-placement estimates of 42.5 and 52.7 MHz for core_clk.

| seed | core_clk (90) | bridge_clk (100) | sdram_clk (133.33) | rx 0 / 1 / 2 / 3 (125.02) | tx_clk (125) | hold |
|---|---|---|---|---|---|---|
| 3 | 78.78 fail | 91.48 fail | 138.89 | 151.68 / 160.62 / 160.64 / 153.37 | 173.10 | none flagged |
| 4 | 74.55 fail | 94.06 fail | 140.63 | 141.18 / 163.64 / 130.65 / 139.78 | 167.67 | none flagged |

Every crossing was within its bound. core_clk improved from 76.16 to 78.78
MHz at best, and its path is still the host unit's priority-lane grant, now
inside the host region: the page-table channel select reaches the grant of
both lanes and then the fence counter of channel B, which the placer had put
60 tiles away beside that channel's responses.

    core_clk   pte_chan (35,86) -> lane grant (78,85) -> (43,83) -> (32,81)
               -> prio_cmd (41,84) -> fence counter carry chain (95,85)
                                          1.84 ns logic, 10.8 ns routing
    bridge_clk stripe_ready (49,91) -> drain waiting -> turn rule idle test
               -> pin sequencer (86,93) -> data_out (41,80) -> ft_data[30]
               I/O register (0,80)        1.9 ns logic, 8.9 ns routing

Fixes for run 8 (commit dd47aac): the fence counters take a fence a cycle
after it leaves, so the grant ends at a register beside the host unit; the
write burst stops on the 512-word count alone, and a drain stripe that has
just become ready is seen a cycle late, so the turn rule's idle test no
longer feeds the data multiplexer.

## Run 8: fence count and bridge idle test registered (netlist of commit dd47aac)

Seeds 2, 3 and 4 routed. Seed 1, the committed seed, was still in the static
placer's final legalisation after 35 minutes and was stopped when the other
three had shown the next paths.

| seed | core_clk (90) | bridge_clk (100) | sdram_clk (133.33) | rx 0 / 1 / 2 / 3 (125.02) | tx_clk (125) | hold |
|---|---|---|---|---|---|---|
| 2 | 74.64 fail | 98.37 fail | 148.94 | 148.61 / 155.06 / 136.44 / 155.93 | 183.32 | none flagged |
| 3 | 75.52 fail | 92.96 fail | 132.96 fail | 153.96 / 154.27 / 131.84 / 158.30 | 179.95 | none flagged |
| 4 | 73.54 fail | 99.99 fail | 141.68 | 144.74 / 152.74 / 148.04 / 129.67 | 166.69 | none flagged |

Every crossing was within its bound. The lane grant remained the core_clk
path, now through the page-table write's test for room in the fence counter
of the selected channel, which still sat beside that channel's responses:

    core_clk   pte_chan (37,86) -> fence room of channel 1 (93,86) -> lane
               grant (52,83) -> prio stage input (85,75) -> walker-read stage
               enable (33,75)             2.02 ns logic, 11.58 ns routing

bridge_clk missed by 0.01 to 7 MHz on two paths: RXF_N from its input
register through the direction choice to the data registers at the right
corner (seed 2, 10.17 ns), and the record FIFO's block RAM output (4.26 ns
clock to output) through the record-type test to the framing state (seed 4,
10.00 ns). sdram_clk missed by 0.4 MHz on seed 3.

Fixes for run 9 (commit a0a1465): the room for another fence is a register,
and the direction choice and the end of a write burst use the host's read
wish from the cycle before, while the read strobes keep the live flag.

## Run 9: fence room and read wish registered (netlist of commit a0a1465)

All four seeds routed. Utilisation: 109 of 208 EBRs, 4 of 4 PLLs, 226 I/O,
148 IOLOGIC and 52 SIOLOGIC cells, 9 global clocks.

| seed | core_clk (90) | bridge_clk (100) | sdram_clk (133.33) | rx 0 / 1 / 2 / 3 (125.02) | tx_clk (125) | hold |
|---|---|---|---|---|---|---|
| 1 | 88.87 fail | 100.41 | 139.51 | 158.08 / 166.78 / 137.76 / 144.47 | 169.55 | none flagged |
| 2 | 85.14 fail | 102.04 | 131.34 fail | 160.18 / 158.43 / 153.99 / 142.23 | 175.59 | none flagged |
| 3 | 87.84 fail | 97.76 fail | 143.08 | 127.71 / 160.00 / 152.63 / 137.89 | 157.23 | none flagged |
| 4 | 85.53 fail | 102.16 | 136.80 | 138.99 / 154.56 / 153.56 / 151.17 | 182.88 | none flagged |

Every crossing was within its bound on every
seed. The lane grant no longer sets core_clk. On seeds 1, 2 and 4 the path runs from channel A's response
register at the left edge into the walker's tag test, page-table entry check
and fault state, and on seed 3 it is inside a placement engine (the fence
list tail through the record kind to the owed-word count):

    core_clk   g_chan[0].u_resp_reg (left edge) -> walker tag test and PTE
               check -> walk_unit.fault      2.12 ns logic, 9.13 ns routing
    core_clk   g_port[2].u_place.list_tail -> rec_kind -> reader -> owed
               carry chain (seed 3)          11.38 ns
    sdram_clk  channel A write queue: synchronized write pointer through a
               linear Gray-to-binary chain (seed 2)
    bridge_clk framing state -> drain_seen -> turn-rule idle test -> data
               enables (seed 3)

Fix for run 10 (commit 308609c): the walker registers both channels'
responses and tests the tag after that register.

## Run 10: walker responses registered (netlist of commit 308609c, the last RTL)

All four seeds routed, with the committed LPF, seed list and static placer,
and no allow-fail option. The placement of seed 2 had the ports
at the top, channels at the left and right edges, host and bridge at
the bottom, the core and its block RAM rows in the middle).

| seed | core_clk (90) | bridge_clk (100) | sdram_clk (133.33) | rx 0 / 1 / 2 / 3 (125.02) | tx_clk (125) | hold |
|---|---|---|---|---|---|---|
| 1 (committed) | 88.54 fail | 92.17 fail | 144.18 | 139.88 / 141.76 / 146.03 / 154.39 | 187.58 | none flagged |
| 2 | 90.96 | 93.65 fail | 140.49 | 141.32 / 151.84 / 148.19 / 148.21 | 188.39 | none flagged |
| 3 | 88.85 fail | 99.84 fail | 147.82 | 134.34 / 145.16 / 151.22 / 152.39 | 188.93 | none flagged |
| 4 | 83.20 fail | 100.69 | 141.64 | 147.38 / 143.12 / 151.38 / 149.84 | 186.74 | none flagged |

Every crossing was within its bound on every seed, and the tool flagged no
hold violation. core_clk met its constraint on seed 2 and bridge_clk on seed
4, but no seed met every clock, so the bar of the committed seed and one
other is not met. The walker no longer sets core_clk. The paths that remain
are listed below.

    core_clk   g_port[3].u_rx.u_desc_fifo.rd_data (port region) -> engine 3
               packet decode -> wr_placed enable (seeds 1, 3)   11.26 to 11.29 ns
    core_clk   u_host_edge.g_cpl[2] stage output -> completion queue pick
               over four stages -> cq register (seed 4)         12.02 ns
    bridge_clk ring pointers -> turn-rule idle test -> pin sequencer ->
               tristate registers of the data pins at the far corner
               (seeds 1, 2, 3)                                   up to 10.85 ns

## Run 11: descriptor stage, completion choice, bridge drive state (netlist of commit c3251bf)

The three changes proposed after run 10 were made, each costed in section
8.4 of the specification (F rises from 7.11 to 7.14 µs, and the default
limits keep their values): each engine takes its descriptor from a one-entry
stage in the core, the completion queue registers its round-robin choice
and loads the record a cycle later, and the bridge drives the data bus from
a state of its own, so the tristate enables at both corners follow the state
register alone. The bridge's idle test and the count of words waiting in
the ring are registered too, and the SDRAM FIFOs decode their Gray
pointers bit by bit. Utilisation is 50,089 LUT cells (60%), 39,211
flip-flops, 109 of 208 EBRs and 226 I/O.

| seed | core_clk (90) | bridge_clk (100) | sdram_clk (133.33) | rx 0 / 1 / 2 / 3 (125.02) | tx_clk (125) | hold |
|---|---|---|---|---|---|---|
| 1 (committed) | 93.48 | 104.72 | 129.07 fail | 143.78 / 147.30 / 137.42 / 155.21 | 186.25 | none flagged |
| 2 | 91.89 | 102.67 | 139.10 | 150.85 / 155.64 / 149.25 / 154.97 | 179.79 | none flagged |
| 3 | 97.01 | 107.56 | 133.55 | 150.47 / 133.19 / 153.26 / 143.74 | 179.31 | none flagged |
| 4 | 91.79 | 106.15 | 132.68 fail | 148.92 / 159.90 / 132.56 / 153.75 | 183.62 | none flagged |

core_clk and bridge_clk met their constraints on every seed, and seeds 2
and 3 met every clock. The committed seed missed sdram_clk, so the bar was
not met. Every crossing was within its bound. The sdram_clk paths were
these:

    seed 1     channel A ref_due -> candidate flags -> hit and shut tests
               in series -> engine state          2.02 ns logic, 5.73 ns routing
    seeds 2, 4 channel B reset copy, placed at (40,85) -> engine state at
               (118,59)                           4.42 ns of routing in one net
    seed 3     channel A cur_write -> write turn gate -> read done -> read
               hold full flag                     7.49 ns

The core_clk paths that remain are inside one unit spread over a wide
region, with about 1.5 to 7 % to spare: an engine's fence list tail
through its record kind to its owed-word count, from x = 26 to x = 101
(seed 1), and the host unit's command state through the priority-lane
valid of channel B and back (seed 2).

Fixes for run 12 (commit ed5cda4): the SDRAM engine registers each
candidate's first state (column, activate or precharge) with its row flags,
so a decision selects a registered value; a read completes without the
write turn gate, and the read hold takes the push at its last LUT; the
floorplan puts each unit's reset copy in the unit's region.

## Run 12: SDRAM decision and reset copies, with and without engine halves (netlist of commit ed5cda4)

The netlist of commit ed5cda4 was placed twice side by side: with the
floorplan of that commit (12a), and with each placement engine confined to
the half of the core on its port's side (12b, engines 0 and 1 in columns 22
to 66, engines 2 and 3 in columns 60 to 104). Seed 1 of 12a and seed 3 of
12b did not leave the static placer's final legalisation. Their global
placement ran 3,028 and 1,834 iterations with the LUT overlap held at 12 to
13 %, where the other seeds stopped after about 650 iterations, and each
was stopped after 17 and 27 minutes in legalisation.

| run, seed | core_clk (90) | bridge_clk (100) | sdram_clk (133.33) | rx 0 / 1 / 2 / 3 (125.02) | tx_clk (125) | hold |
|---|---|---|---|---|---|---|
| 12a, 1 | stopped in legalisation | | | | | |
| 12a, 2 | 88.19 fail | 97.69 fail | 151.26 | 142.57 / 148.94 / 154.06 / 153.52 | 167.81 | none flagged |
| 12a, 3 | 88.55 fail | 99.41 fail | 155.06 | 152.25 / 142.23 / 149.50 / 146.58 | 166.72 | none flagged |
| 12a, 4 | 72.87 fail | 104.94 | 136.33 | 152.77 / 156.94 / 134.43 / 147.12 | 166.89 | none flagged |
| 12b, 1 | 100.15 | 103.34 | 145.96 | 150.44 / 151.81 / 137.19 / 150.97 | 193.61 | none flagged |
| 12b, 2 | 98.91 | 105.16 | 147.30 | 142.03 / 132.36 / 137.51 / 152.60 | 190.44 | none flagged |
| 12b, 3 | stopped in legalisation | | | | | |
| 12b, 4 | 94.38 | 106.42 | 144.49 | 144.03 / 141.42 / 144.59 / 142.71 | 185.67 | none flagged |

sdram_clk met its constraint on every routed seed of both runs. Without the
halves, core_clk failed on every seed on the same kind of path as in runs
10 and 11, an engine's logic spread across the core:

    12a seed 4  engine 3 record FIFO pointer (50,53) -> reader (60,53)
                -> record kind (98,69) -> reader (72,53) -> owed-word
                count (103,74)                 2.56 ns logic, 11.16 ns routing

With the halves, every routed seed met every clock, with core_clk 4.9 to
11.3 % above its constraint. The bridge paths of 12a run from the write
burst count through the test that stops a burst to the data pins at the
far corner (10.06 and 10.24 ns).

Changes for run 13 (commit 7390a98): the floorplan keeps the engine halves,
and the SDRAM engine compares its power-up count on the count's next value,
which the out-of-context report of the channel showed in front of the
engine state.

## Run 13: engine halves kept (netlist of commit 7390a98)

All four seeds routed. The summary lines of `pnr.sh` were lost because the
script was edited while the run read it, so the table below is taken from
each seed's `figures.txt`.

| seed | core_clk (90) | bridge_clk (100) | sdram_clk (133.33) | rx 0 / 1 / 2 / 3 (125.02) | tx_clk (125) | hold |
|---|---|---|---|---|---|---|
| 1 (committed) | 87.60 fail | 103.32 | 144.13 | 131.67 / 146.86 / 151.29 / 139.92 | 182.25 | none flagged |
| 2 | 88.17 fail | 108.86 | 156.08 | 141.58 / 127.67 / 149.19 / 152.16 | 191.35 | none flagged |
| 3 | 96.64 | 102.79 | 147.02 | 130.96 / 152.32 / 141.40 / 152.28 | 184.91 | none flagged |
| 4 | 92.85 | 108.61 | 140.79 | 137.04 / 159.24 / 146.07 / 145.10 | 185.39 | none flagged |

Every crossing was within its bound. Seeds 3 and 4 met every clock; the
committed seed did not. Both misses end in the same place, an engine's
owed-word count, which quiesce uses:

    seed 1  engine 1 record FIFO pointer -> reader -> list_alloc (47,77)
            -> record kind (47,52) -> (28,75) -> owed carry chain
                                           2.51 ns logic, 8.91 ns routing
    seed 2  engine 3 piece_remain -> page_left -> record kind -> record FIFO
            write -> owed carry chain      11.34 ns

The SDRAM engine with registered first states met sdram_clk on every seed,
but out of context the channel fell from 183.55 to 156.49 MHz against
178 MHz, because synthesis no longer took its state for a state machine
(a register, not a constant, was loaded into it) and kept it binary.

Fixes for run 15 (commit 0e985dc): the owed-word count adds each cycle's
change a cycle later, and quiesce reads it brought up to date, so its value
is unchanged; the SDRAM engine loads only constants into its state again
(out of context 190.69 MHz), and the read hold's full flag keeps both of
its levels as nets so the push enters at the last LUT. Run 14 placed the
SDRAM change alone, side by side with run 15.

## Run 14: SDRAM state machine kept (netlist of commit 7390a98 with the SDRAM sources of 0e985dc)

Run 14 placed the SDRAM change of commit 0e985dc alone, without the
owed-word change, side by side with run 15. Seed 2 did not leave the final
legalisation (1,644 global iterations) and was stopped after 20 minutes in
it, so it is reported as failed.

| seed | core_clk (90) | bridge_clk (100) | sdram_clk (133.33) | rx 0 / 1 / 2 / 3 (125.02) | tx_clk (125) | hold |
|---|---|---|---|---|---|---|
| 1 (committed) | 94.29 | 100.65 | 162.18 | 155.47 / 150.97 / 159.46 / 143.29 | 194.33 | none flagged |
| 2 | stopped in legalisation | | | | | |
| 3 | 87.63 fail | 107.39 | 159.82 | 141.80 / 153.09 / 132.15 / 150.78 | 182.48 | none flagged |
| 4 | 94.81 | 104.56 | 167.87 | 149.03 / 140.57 / 155.79 / 149.72 | 181.85 | none flagged |

With the state recoded one-hot, sdram_clk rose to 159.8 to 167.9 MHz, from
140.8 to 156.1 MHz in run 13. Seed 3 missed core_clk on the owed-word count
of engine 1, as in run 13 (11.41 ns, 8.85 ns of it routing).

## Run 15: owed-word count registered (netlist of commit 0e985dc)

All four seeds routed and met every clock, with the committed LPF, seed
list and static placer, and no allow-fail option. Utilisation is 50,106 LUT cells (60 %),
39,259 flip-flops, 1,769 distributed RAM cells, 109 of 208 EBRs, 4 of 4
PLLs, 9 global clocks, 226 I/O, 148 IOLOGIC and 52 SIOLOGIC cells.

| seed | core_clk (90) | bridge_clk (100) | sdram_clk (133.33) | rx 0 / 1 / 2 / 3 (125.02) | tx_clk (125) | hold |
|---|---|---|---|---|---|---|
| 1 (committed) | 97.34 | 102.39 | 168.12 | 133.82 / 140.10 / 139.65 / 141.30 | 191.35 | none flagged |
| 2 | 102.12 | 103.42 | 165.86 | 143.53 / 147.15 / 141.90 / 141.80 | 181.49 | none flagged |
| 3 | 95.17 | 104.34 | 171.67 | 157.11 / 137.85 / 146.84 / 149.70 | 186.43 | none flagged |
| 4 | 99.83 | 100.09 | 165.07 | 136.87 / 145.99 / 151.98 / 137.85 | 196.39 | none flagged |

The tool flagged no hold violation on any seed. The earliest arrival at a
register on each clock leaves 0.09 to 0.32 ns above the largest hold time
for the skew of the clock tree, as in the earlier runs. Every clock crossing
was within the clock plan's bound (largest on the committed seed: core_clk
to rgmii3_rxc, 3.89 ns against 8.00 ns), and the netlist check found every
register input launched by another clock inside a synchronizer or FIFO of
the library. The paths that set each clock are listed below.

    core_clk    seed 1  engine 2 record FIFO pointer -> reader -> owed-word
                        increment register (10.27 ns)
                seed 2  completion stage 0 -> event queue write data (9.79 ns)
                seed 3  completion stage 0 -> loss-pending flag (10.51 ns)
                seed 4  engine 2 flush word count -> packet-last enable (10.02 ns)
    bridge_clk  seeds 1, 4  record FIFO block RAM output (4.26 ns) -> record
                        test -> framing state (9.77 and 9.99 ns)
                seeds 2, 3  TXE_N input register -> send -> data pins (9.67
                        and 9.58 ns)

## Run 16: record head stage in the bridge (netlist of commit 917e82f with a first form of the bridge change)

The bridge takes the head of its record FIFO from a two-entry stage, so the
block RAM's 4.26 ns clock-to-output no longer reaches the framing state, and
section 8.4 of the specification counts the stage (F 7.15 µs, walk limit 2
allows 2,321 bytes). In this first form the whole-record test added the
stage's skid entry, the FIFO output and the RAM level. Seed 3 did not leave
the final legalisation (1,472 global iterations) and was stopped after 20
minutes in it.

| seed | core_clk (90) | bridge_clk (100) | sdram_clk (133.33) | rx 0 / 1 / 2 / 3 (125.02) | tx_clk (125) | hold |
|---|---|---|---|---|---|---|
| 1 (committed) | 95.28 | 102.72 | 163.37 | 148.54 / 142.45 / 146.16 / 150.51 | 184.50 | none flagged |
| 2 | 95.57 | 106.16 | 162.79 | 148.21 / 143.45 / 149.43 / 142.49 | 183.76 | none flagged |
| 3 | stopped in legalisation | | | | | |
| 4 | 91.42 | 107.74 | 162.89 | 154.13 / 159.69 / 148.24 / 130.38 | 188.82 | none flagged |

The record path left bridge_clk, which is now set on every routed seed by
TXE_N through the send decision to the data pins (9.28 to 9.73 ns). Out of
context the host block reached 128.19 MHz against 133 MHz, on the level
subtract and the sum of the three counts. The form of run 17 compares a
count of the words held, the words written less the words taken from the
stage, registered on the written count of the cycle before, with both
outcomes of a pop compared ahead; the host block then reaches 139.39 MHz.
Two forms in between were timed out of context only: thresholds on the RAM
level (131.35 MHz) and the pop inside the count's adder (119.10 MHz).

## Run 17: whole-record test on a registered count (netlist of commit bcf97be, the last RTL)

The bridge keeps the head stage of run 16, and tests that a whole record has
crossed on a registered count of the words held, as described under run 16.
Utilisation is 50,155 LUT cells (60 %), 39,339 flip-flops, 1,769
distributed RAM cells, 109 of 208 EBRs, 4 of 4 PLLs, 9 global clocks and
226 I/O. The tool flagged no hold violation on any seed, the earliest
arrivals leave 0.09 to 0.32 ns above the largest hold time, and the netlist
check found every register input launched by another clock inside a
synchronizer or FIFO of the library (rerun on this netlist after the run).

| seed | core_clk (90) | bridge_clk (100) | sdram_clk (133.33) | rx 0 / 1 / 2 / 3 (125.02) | tx_clk (125) | hold |
|---|---|---|---|---|---|---|
| 1 (committed) | 100.35 | 101.65 | 159.11 | 139.14 / 149.05 / 152.18 / 139.72 | 181.36 | none flagged |
| 2 | 102.48 | 104.88 | 170.50 | 144.68 / 155.55 / 154.97 / 144.80 | 185.56 | none flagged |
| 3 | 98.48 | 100.53 | 168.55 | 142.63 / 145.52 / 147.73 / 144.32 | 181.85 | none flagged |
| 4 | 100.41 | 99.51 fail | 151.35 | 127.24 / 149.12 / 152.95 / 145.24 | 195.08 | none flagged |

Seeds 1 to 3 met every clock, and every crossing was within its bound.
bridge_clk missed by 0.5 % on seed 4, on the write burst count: its test
for the last word of a burst (two LUT levels) feeds the decision to stop the
burst and send, which gates every data pin at both corners.

    bridge_clk  seeds 1, 2  TXE_N input register -> send -> data pins
                        (9.84 and 9.53 ns)
                seeds 3, 4  burst count -> last-word test -> stop and send
                        -> data pins (9.95 and 10.05 ns)

Fix for run 18: the last word of a burst is a register of its own.

## Run 18: last word of a burst registered (netlist of commit bcf97be with that change)

Seeds 1 and 2 did not leave the final legalisation (1,313 and 654 global
iterations) and were stopped after 7 and 12 minutes in it, so run 18 cannot
meet the bar on the committed seed and its change was not kept. Seeds 3 and
4 were left to finish for their figures, which are not part of the result.

| seed | core_clk (90) | bridge_clk (100) | sdram_clk (133.33) | rx 0 / 1 / 2 / 3 (125.02) | tx_clk (125) | hold |
|---|---|---|---|---|---|---|
| 1 (committed) | stopped in legalisation | | | | | |
| 2 | stopped in legalisation | | | | | |
| 3 | 94.94 | 108.93 | 156.52 | 135.96 / 144.91 / 161.50 / 143.72 | 188.93 | none flagged |
| 4 | 98.54 | 113.16 | 154.06 | 127.44 / 134.88 / 148.37 / 144.80 | 195.89 | none flagged |

On both seeds that placed, bridge_clk had 8.9 % and 13.2 % to spare, so the
registered burst end is the next change for the bridge margin.

## Where the image stands

Eighteen runs were made. core_clk went from 62.9 to 69.8 MHz (run 2) to
98.5 to 102.5 MHz (run 17). Run 17, on the netlist of the last RTL (commit
bcf97be), meets every clock, setup and hold, on the committed seed 1 and on
seeds 2 and 3, with no allow-fail option; seed 4 misses bridge_clk by 0.5 %.
The placement of its committed seed had the ports at the
top, channels at the left and right edges, the four engines in the two
halves of the core, and the host and bridge at the bottom. Run 15, on the
RTL before the bridge's record stage, met every clock on all four seeds.

The changes that decided it were registered stages at every region boundary
(runs 2 to 11), the engine halves of the core region (run 12), and
registered decisions inside the engines, the completion queue, the bridge
and the SDRAM engine where a routed path showed a deep cone (runs 9 to 17).
Each stage added in front of a completion is costed in section 8.4 of the
specification.

bridge_clk has the smallest margin, 0.5 % to 4.9 % on seeds 1 to 3 of run
17, and seed 4 misses it by 0.5 %. It is set by the send decision that gates every data pin at both
corners of the bus, reached from the TXE_N input register or from the
write burst count. Registering the burst's last word (run 18) was not
placed to the end on the committed seed. Some seeds never leave the static
placer's final legalisation (one or two of four in runs 12, 14, 16 and 18),
so `pnr.sh` limits each seed to 80 minutes.

## Hold with the clock tree's skew (run 19, netlist of commit dfa8b69 with uncommitted changes)

Run 19 is the first run that writes the routed design of each seed, so
`scripts/check_hold_skew.py` could add the skew of the global clock tree to
the tool's hold figures. Its method and assumed allowances are in section 1.1
of the clock plan. Seeds 1, 3 and 4 routed. Seed 2 was stopped by the
80-minute limit in global placement (7,464 iterations). The worst slack per
clock on seed 1, with the tool's own margin beside it, is listed below (ns).

| clock | tool margin, no skew | worst slack with skew | skew of that path |
|---|---|---|---|
| bridge_clk | 0.316 | 0.090 | 0.451 |
| rgmii0_rxc | 0.277 | 0.138 | 0.349 |
| rgmii1_rxc | 0.277 | 0.087 | 0.379 |
| rgmii2_rxc | 0.090 | 0.101 | 0.379 |
| rgmii3_rxc | 0.277 | 0.037 | 0.429 |
| sdram_clk | 0.306 | 0.162 | 0.379 |
| tx_clk | 0.316 | 0.087 | 0.379 |
| core_clk | 0.090 | not routed | |

Seeds 3 and 4 give 0.044 to 0.283 ns, with rgmii3_rxc again the smallest.
Every routed clock holds. The tool's margin is taken against the largest
hold time of the device, while the check takes each input's own hold time,
so the two columns do not differ by the skew alone.

The check fails every seed, because core_clk was never routed:

    Info:     promoting clock net core_clk to global network
    ...
    Info:     routing clock net $glbnet$sdram_clk using global 7
    fail: clock core_clk was promoted to a global but the tool never routed it onto the global network
    fail: clock core_clk has no routing in the routed design, so its registers have no clock (63375 endpoints not checked)

nextpnr-ecp5 0.11.1 routes a clock with a block RAM clock pin only on
globals 0 to 7, and it gives the other clocks the lowest free global as well.
With nine clocks the eight ran out, and core_clk, last in the tool's order,
was skipped with no warning. Its registers have no clock connection in the
packed image, while `pnr_report.py` passes the seed, because the tool times a
global net with zero delay whether it is routed or not. All 63 logs in the build folder that
reached routing, back to run 1, list eight routed globals and never core_clk.
The fix is to bring the design down to eight global clocks (section 1.1 of
the clock plan). It has not been made or run.

The check was first seen to fail on a small design of its own (the test
inputs `holdskew_*` of `tests/cases/pnr`), where a register's capture clock
passes four LUTs and a second DCC. The tool passes it:

    Info: Clock to clock delay posedge rx_clk          -> posedge late_clk       : 0.72 ns

and flags no hold violation, while the check reports a slack of -3.421 ns
(data 0.852 ns, skew 4.041 ns). Not checked: paths between two edges of one
clock (none in this design), the tool's earliest data arrival, which uses
the maximum switch delays of each route, and every stage that the database
does not cover, which rests on the assumed allowances.

## Run 20: eight global clocks (netlist of commit f04d9f3 with the transmit clock change)

The 90 degree transmit clock was removed (TXC now leaves on tx_clk and the
PHY's own transmit delay is used), so the design has eight global clocks.
Every seed that placed routed all eight, core_clk among them:

    Info:     routing clock net $glbnet$sdram_clk using global 6
    Info:     routing clock net $glbnet$core_clk using global 7

`pnr_report.py` now fails a seed on which a promoted clock has no such line;
its saved logs of runs 1 and 2 fail on core_clk. With the core clock on the
network core_clk reached only 82.12, 83.32 and 86.33 MHz on seeds 2 to 4,
while bridge_clk reached 112.87 to 120.93 MHz with the registered burst end
and the per-half send decision. Seed 1 stayed in the static placer's strict
legalisation until it was stopped. The worst core paths ran through the host
unit across the width of the host region, from the port-up registers
through the event entry to the event queue, and from a page-table command
through the channel 0 priority stage back to the command state. Hold with
the clock tree's skew passed on every seed (worst 0.037 ns, core_clk).

## Run 21: port regions to row 40 (trial on the netlist of the working tree at about 08:50)

The port regions ended at row 30, one row above the core. Trials of the
region fill showed the hanging seeds to be tied to the crowded port regions
(floorplan, section 5), and extending both port regions to row 40
let the seeds of runs 17 and 18 that had hung place. The same change was
tried on the newest netlist, once alone (A) and once with the host unit in a
region of its own (B), each on seeds 1 to 3 side by side with other work.

| variant | seed | core_clk | bridge_clk | sdram_clk | result |
|---|---|---|---|---|---|
| A | 1 | 90.97 | 117.12 | 150.06 | pass |
| A | 2 | 98.08 | 119.67 | 148.46 | pass |
| B | 2 | 94.35 | 125.58 | 130.41 | FAIL, sdram_clk |

Seed 1 of variant A left legalisation, where it had hung in runs 18 and 20.
The other trials were stopped to free the machine for the release run, so
A3, B1 and B3 have no figure. Variant A is the committed floorplan.

## Seeds stopped in legalisation: cause and region trials (netlists of runs 14 to 19)

Seeds 1 and 2 of run 18 were placed again in `build/legal` with the same
netlist (synthesis key f8647db14e8c8d1b), floorplan and arguments. Both
repeated run 18 to the iteration and stopped in the same place, where the
log ends with no further line:

    Info: iter=653 steplen=2.062863 a=328.945404 penalty=[202.33, 202.33, 202.33, 202.33]
    Info: overlap: COMB=15.6%, FF=4.1%, RAM=0.0%, MUL=0.0%
    Info: Strict legalising 51175 cells...

The cells left unplaced were read from the running tool through its Python
interpreter, and the set did not change over several minutes. On seed 2,
10 flip-flops of port 2's received byte count (clock rgmii2_rxc, LSR from
the transport's frame check) had no legal tile, because every one of the
1,647 tiles of ports_right already held flip-flops of another clock or LSR.
On seed 1, 11 distributed RAMs of ports_right had no tile with slices A to C
free (0 of 1,647). Seeds 6 and 8 of the run 17 netlist stopped the same way
in trials (18 distributed RAMs, and the same byte count). The port regions
were the only regions above the static placer's 70 % density target (70.6
and 71.5 % of their LUTs), and the legaliser never gives up on a cell
(floorplan, section 5). The fill table comes from the new
`scripts/region_fill.py`, which was seen to fail on a missing netlist, a
truncated netlist, a floorplan without a regions table, a missing tile grid,
a prefix that matches no cell, and with `--limit 60` on the old corners
(`LUT fill above 60 %: ports_left 70.6 %, ports_right 71.5 %`).

In six of the seven earlier stops the global placement had first stalled
with the block RAM overlap at 15.6 % for 700 to 3,000 iterations, and seed 2
of run 19 never left that stall:

    Info: iter=7464 steplen=2.206130 a=3734.989746 penalty=[7013.59, 7013.59, 7013.59, 7013.59]
    Info: overlap: COMB=10.7%, FF=0.9%, RAM=15.6%, MUL=0.0%

The port regions now reach row 40 (commit a26bc19). Every trial with that
floorplan placed, and those listed below as placed took less than 30 s in
the final legalisation where it was measured. A new corner changes the
placer's path from the first iteration, so a seed is not the same placement
before and after, and the table compares outcomes rather than pairs.

| netlist (synthesis key) | seed | ports to row 30 | ports to row 40 |
|---|---|---|---|
| run 14 (cf8b6e3adda28175) | 2 | stopped in legalisation (run 14) | placed, 591 iterations |
| run 16 (f7e00d87ed260dc8) | 3 | stopped in legalisation (run 16) | placed, 615 iterations |
| run 18 (f8647db14e8c8d1b) | 1 | stopped in legalisation (run 18 and trial) | placed, 733 iterations |
| run 18 | 2 | stopped in legalisation (run 18 and trial) | placed, 718 iterations |
| run 19 (e2084c3e056e4b61) | 2 | stalled in global placement, 7,464 iterations (run 19) | placed, 605 iterations |
| run 17 (2c4926e1635dbe41) | 1 to 4 | placed (run 17) | placed and routed, 629 to 685 iterations |
| run 17 | 5 | placed, 677 iterations, 55 s in legalisation | placed, 781 iterations |
| run 17 | 6 | stalled to iteration 1,247, then stopped in legalisation | placed, 658 iterations |
| run 17 | 7 | stalled to iteration 1,428, then stopped in legalisation | placed, 621 iterations |
| run 17 | 8 | stopped in legalisation (653 iterations) | stalled to iteration 1,721, then placed |

The routed figures of the run 17 netlist are compared below (MHz). Every
clock met its constraint on the six new seeds by the tool's figures. The
worst core_clk path moved from an engine's descriptor stage (seeds 1 and 2)
into the translation cache and walker on seeds 1 to 4 (10.14 to 10.65 ns):
the walker's channel response to its fault state, across the core at
y = 77, on seeds 1, 3 and 4, and the cache's hit test to the translation
result on seed 2. The worst arrival at an engine register changed little
(9.71 to 10.51 ns against 9.71 to 9.97 ns), while the cache and walker and
the host unit arrived 0.15 to 1.09 ns later on every seed. On seeds 5 and 6
the host unit and the walker set core_clk (10.61 and 10.36 ns).

| seed | core_clk, row 30 | core_clk, row 40 | bridge_clk, row 30 | bridge_clk, row 40 | sdram_clk, row 40 |
|---|---|---|---|---|---|
| 1 | 100.35 | 94.29 | 101.65 | 102.50 | 157.60 |
| 2 | 102.48 | 93.90 | 104.88 | 106.60 | 163.35 |
| 3 | 98.48 | 97.95 | 100.53 | 103.49 | 165.62 |
| 4 | 100.41 | 98.63 | 99.51 fail | 104.12 | 166.44 |
| 5 | placed, not routed | 94.25 | | 105.02 | 162.63 |
| 6 | stopped in legalisation | 96.53 | | 105.69 | 159.31 |

Port regions to row 36 (59.6 and 60.4 % of their LUTs, less overlap with
the core) placed seeds 1 to 4 and gave core_clk 93.44, 93.74, 99.94 and
92.75 MHz, so a smaller overlap with the core did not bring core_clk back,
and the cause of the loss is not settled. Two other forms were tried and not
kept. Port regions of two rectangles each (rows 31 to 57 in the outer
columns added, so the core is left alone) passed legalisation in 5 to 15 s,
but the tool's annealing refinement made no progress past its first
iteration in 35 minutes. Fixing every block RAM at its site on seed 4 of run
19 removed the stall in global placement on all six trial seeds, but
core_clk fell to 91.89, 90.33, 91.21 and 99.11 MHz on seeds 1 to 4.

Not checked: the trials ran with up to ten nextpnr processes on the
machine, so their times are not comparable with the runs. Hold, clock
crossings and the clock tree's skew were not checked on the trials, and
`pnr_report.py` fails them all because this netlist leaves core_clk off the
global network (run 19). The stall of global placement is not removed, only
outlived on the seeds tried. core_clk lost 0.5 to 8.6 MHz against run 17 on
seeds 1 to 4 and is set by the cache and walker or the host unit on every
new seed.

## First release run (netlist of commit a26bc19)

The first release run, which was cut off before it wrote its record,
placed and routed its netlist (synthesis
59a8a70298b9279c, place and route bc4bc8610bdca1ed) on seeds 1 to 4 side by
side with the other release stages. Every seed left legalisation and routed.
Every crossing was within its bound and hold with the clock tree's skew
passed on every seed.

| seed | core_clk | bridge_clk | sdram_clk | lowest rx clock | result |
|---|---|---|---|---|---|
| 1 (committed) | 87.88 | 121.04 | 147.15 | above 135 | FAIL, core_clk |
| 2 | 90.75 | 125.33 | 140.06 | above 135 | pass |
| 3 | 92.55 | 122.71 | 136.91 | above 135 | pass |
| 4 | 86.51 | 113.62 | 149.54 | above 135 | FAIL, core_clk |

Seed 1's worst core path started at the register bus request register in
the core (67,71), passed an address decode at (63,47) and ended in the
RP_LOSS_STATE subtract and saturation of port 0's statistics at (58,9), a
path of 2.6 ns of routing in one hop. Seed 4's worst path was the same kind,
into a port statistics block of the right port region. The statistics now register the write
and a loss of the same cycle and apply both a cycle later (commit 5799654).

## Run 22: registered loss-state write (netlist of commit 5799654)

| seed | core_clk | bridge_clk | sdram_clk | lowest rx clock | result |
|---|---|---|---|---|---|
| 1 (committed) | 90.90 | 123.82 | 140.83 | above 125.02 | pass |
| 2 | 92.71 | 123.84 | 145.96 | rgmii1_rxc 120.98 | FAIL, rgmii1_rxc |
| 3 | 94.47 | 125.19 | 147.02 | above 125.02 | pass |
| 4 | 86.64 | 120.21 | 134.03 | above 125.02 | FAIL, core_clk |

Synthesis 35f09b63b7278d86, place and route a628f815b1e65ad4. The committed
seed and seed 3 meet every clock, setup and hold, so `pnr.sh` passes (the
requirements' bar of the committed seed and one other), while the release
bar of two others is missed by seeds 2 and 4. Hold with the clock tree's
skew and every crossing passed on all four seeds. The core margin is thin
on every seed (0.8 % on the committed one), so the next change to the core
or host logic needs a run of its own.

## Release run (netlist of commit 7ec8424)

The release run placed and routed the release netlist (synthesis
35f09b63b7278d86, the netlist of run 22; place and route c928aa2233ea045c)
on seeds 1 to 4 side by side in 26.7 min. Every seed left legalisation and
routed, and the figures are those of run 22 to the last digit:

| seed | core_clk | bridge_clk | sdram_clk | lowest rx clock | result |
|---|---|---|---|---|---|
| 1 (committed) | 90.90 | 123.82 | 140.83 | rgmii1_rxc 126.89 | pass |
| 2 | 92.71 | 123.84 | 145.96 | rgmii1_rxc 120.98 | FAIL, rgmii1_rxc |
| 3 | 94.47 | 125.19 | 147.02 | rgmii1_rxc 139.84 | pass |
| 4 | 86.64 | 120.21 | 134.03 | rgmii1_rxc 143.45 | FAIL, core_clk |

Hold with the clock tree's skew and every crossing passed on all four seeds;
the tool's same-clock hold margins were 0.090 to 0.316 ns. The bitstream of
the committed seed has SHA-256
3cc2794ab1494d214538c7d667b1c065d2227b7f1656ad0d9fb1373b4d97efbb. The
release bar (committed seed and two others) is missed; the requirements' bar
(committed seed and one other) is met. The placement picture is that of
seed 1 of this run.

The two failing paths, from the release run's reports:

- Seed 4, core_clk, 11.54 ns against 11.11 ns: from the walker's registered
  channel response (`resp_q`, at (29,78)) through its fault decode to the
  set/reset input of the walker's fault register at (24,79). Five LUT levels
  give 2.12 ns; the routing gives 9.42 ns, of which two hops cross the
  device, (32,78) to (101,78) and (95,79) to (24,80), 6.2 ns together.
- Seed 2, rgmii1_rxc, 8.27 ns against 8.00 ns: from port 1's descriptor FIFO
  read pointer copy (`rptr_w`, at (10,39)) through the transport's walk
  admission (`walk_ok`) to the write enable of the FIFO's distributed RAM at
  (16,35). Two of its LUTs were placed at (37,33) and (51,31), inside the
  left port region that ports 0 and 1 share but 21 to 35 columns from the
  FIFO, and the routing gives 6.70 ns of the 8.27 ns.

Both are placements of a few LUTs far from the registers they join, with
short logic; the three attempts made for this bar are listed in the README's
known issues.

## Run 23: walker checks and FIFO full flags registered (working tree after commit 7ec8424)

The logs of the release run were no longer in the build folder, so the two
missed paths were traced in the release netlist (synthesis
35f09b63b7278d86) instead.

- core_clk, seed 4. The walker chose between its two registered channel
  responses (`resp_q`) by the channel of the read in flight, and then made
  the tag test and the entry check on the chosen word. The fault register's
  set/reset and enable were up to seven LUT levels from `resp_q`. Each
  response register sits at the side of the core nearest its channel, so
  the choice and the 49-bit entry check were spread between the two sides.
  The walker now makes the tag test and the entry check per channel in front
  of its response registers (`resp_match`, `resp_good`), and the state and
  fault registers read the registered flags through one 2:1 choice, at most
  four LUT levels from registers. A test made in a read state is dropped, so
  a repeated answer is still never taken for a read issued in that cycle. A
  walk takes the same number of cycles as before, so the walk bound of
  section 8.3 of the specification is unchanged.
- rgmii1_rxc, seed 2. The LUTs named after `walk_ok` were not admission
  logic. yosys named the descriptor FIFO's full compare (`rptr_w` against
  the write pointer) after the admission LUT that it also feeds, and the
  compare enabled the FIFO's 168 distributed RAMs in the same cycle, five
  LUT levels from `rptr_w`. The same path set `port_rx` out of context. The
  FIFO now has a registered full flag, taken from the write pointer after
  the cycle's push, so its write enable is two LUTs from registers and
  admission reads a register (specification, section 6.1). The answer FIFO
  has the same flag, because its own full compare then set rx_clk out of
  context (`runs/ooc/port.md`, section 8).

All four seeds routed and met every clock, and `pnr.sh` passed (synthesis
49d4068aeb218fd3, place and route 4136272494d5134d, router1). The figures
are listed in the following table (MHz), with those of the release run in
brackets.

| seed | core_clk (90) | bridge_clk (100) | sdram_clk (133.33) | rx 0 / 1 / 2 / 3 (125.02) | tx_clk (125) | result |
|---|---|---|---|---|---|---|
| 1 (committed) | 96.92 (90.90) | 119.47 (123.82) | 140.57 (140.83) | 144.74 / 178.95 / 151.08 / 152.74 | 189.90 | pass (pass) |
| 2 | 95.20 (92.71) | 121.64 (123.84) | 137.34 (145.96) | 157.28 / 149.08 / 162.07 / 156.27 | 192.05 | pass (FAIL, rgmii1 120.98) |
| 3 | 98.44 (94.47) | 120.57 (125.19) | 148.63 (147.02) | 139.12 / 155.62 / 152.88 / 153.07 | 189.14 | pass (pass) |
| 4 | 95.98 (86.64) | 117.54 (120.21) | 145.84 (134.03) | 149.43 / 141.26 / 164.83 / 146.22 | 191.42 | pass (FAIL, core_clk) |

The tool flagged no hold violation, hold with the clock tree's skew passed
on every seed (worst slack 0.037 ns, core_clk, seeds 1 and 4), and every
crossing was within its bound. No walker register and no FIFO write enable
ends a critical path. The core paths now run through the placement engines,
with 5.8 to 9.4 % to spare:

    core_clk   seeds 1-3  engine's fence list head or tail, or wr_placed
                          -> completion load -> aborted_early carry chain
                                          2.29-2.41 ns logic, 7.74-8.09 ns routing
    core_clk   seed 4     port 0 descriptor stage (23,33) -> packet decode
                          (46,44) -> (56,59) -> wr_placed enable (43,76)
                                          2.02 ns logic, 8.40 ns routing
    sdram_clk  seed 2     channel A drain head -> d_hit   1.84 ns logic, 5.45 ns routing
    bridge_clk seeds 1-4  word registers, command FIFO write enable, read
                          wish to a data pin, TXE_N to ring_more   8.22 to 8.51 ns

The receive clocks end on the freed-word count copy, the transport's
header compares (PSN and first page) and, on seed 1 of rgmii1, the new full
flag (5.58 ns).

Not checked: the walker's own worst arrival is not printed by the tool,
because only the worst path of each clock is reported. An estimate from
the routed nets (0.18 ns per LUT, the router's net delays), which reads
about 0.8 to 1.0 ns above the tool on the endpoints that the tool reports,
puts the fault register at 6.5 to 7.1 ns on the four seeds.

## Run 24: region counters with the run 23 changes (RTL of commit 24a98d8)

The netlist holds the region counters and the run 23 changes, and it is the
RTL of the release 1.1 commit (synthesis 90ac35c10632d2d4, place and route
d2735faeb4ace0da, router1). All four seeds met every clock with hold skew and
crossings, and `pnr.sh` passed. The figures are listed in the following table
(MHz).

| seed | core_clk (90) | bridge_clk (100) | sdram_clk (133.33) | rx 0 / 1 / 2 / 3 (125.02) | tx_clk (125) | verdict |
|---|---|---|---|---|---|---|
| 1 (committed) | 90.57 | 124.25 | 136.50 | 151.31 / 153.61 / 163.43 / 155.59 | 195.77 | pass |
| 2 | 95.46 | 120.90 | 139.90 | 162.73 / 143.86 / 155.57 / 152.65 | 194.25 | pass |
| 3 | 97.52 | 113.13 | 139.47 | 158.03 / 162.21 / 157.51 / 160.46 | 190.51 | pass |
| 4 | 97.54 | 118.75 | 147.75 | 133.78 / 154.75 / 152.14 / 151.17 | 194.55 | pass |

The committed seed keeps only 0.6 % on core_clk. Its path and that of seed
2 run through port 2's placement engine, from the fence list tail through
the completion load and the list allocation to the `aborted_early` carry
chain, with 8.57 of 11.04 ns in routing across four hops between (93,59),
(102,76), (85,73) and (70,30). Seed 3 ends on port 0's run FIFO and read
skid, and seed 4 on the cache's sweep index through the walker's slot state
to a port's lookup answer. No counter register ends a critical path.

## Planted crossing (netlist of commit 63d1d0b with one synchronizer removed)

`pnr.sh` ran the crossing check with `|| true`, so a seed with a rejected
crossing still passed. A seed now passes only when timing, hold with skew
and the crossing check all pass, and it prints one verdict line that the
release record reads. A copy of the design with the bridge reset number
taken into the core without its `cdc_sync` was synthesized and placed on
seeds 1 and 3. The check rejected the crossing on both seeds and the stage
failed.

    seed 1: nextpnr exit 1
      crossing fault: bridge_clk -> core_clk: 8 inputs outside the synchronizer
        library, u_host.u_host.notice_number_TRELLIS_FF_Q.DI, ...
      crossings: FAIL
      verdict: FAIL

Both seeds of this copy also missed core_clk (87.57 and 80.68 MHz, on the
walker's fault decode that run 23 later registered), so this run alone does
not show a seed failed by the crossing check only. That case is shown by the
release record's test, in which a seed whose timing passes and whose
crossing check fails is not counted.

## Runs 25 and 26: finished writes ahead of the loss event (trials after commit 24a98d8)

A port lost while a write of it has finished but is not yet fenced posts
that write's ST_OK completion after EV_PORT_LOST. A trial change made every
finished write leave the placement engine before the engine counts its
loss, in the engine's completion load and the host unit's loss hold. It
passed its own top-level case, all 49 top-level cases, the host and
placement benches and the full-length link_loss, but it did not close.

Run 25 (synthesis 1b51bb7558711c1a) met every clock on seed 2 only. Seeds 1,
3 and 4 missed sdram_clk (130.24, 132.64 and 124.98 MHz), on the drain word
from channel 0's engine at (17,65) to the bridge's drain FIFO at (89,83),
3.47 to 3.94 ns in one net, and seed 3 also missed core_clk at 89.29 MHz on
port 1's descriptor stage to its `wr_placed` enable. Run 26 added a register
for each channel's drain word at the bridge (synthesis a0e53396cecce617).
sdram_clk then passed on every seed, but the committed seed missed core_clk
at 89.86 MHz on the cache's sweep region through the walker's slot state to
the cache answer, a path that the trial does not touch. Seeds 2, 3 and 4
met every clock.

| run | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| 25 | FAIL, sdram_clk 130.24 | pass | FAIL, sdram_clk 132.64, core_clk 89.29 | FAIL, sdram_clk 124.98 |
| 26 | FAIL, core_clk 89.86 | pass | pass | pass |

Neither change is kept, because the committed seed must pass. Both moved
placement across the whole core without touching the paths that failed,
so the core and SDRAM paths of the release netlist have only 0.6 to 2.4 %
of margin on the committed seed (run 24).

## Release 1.1 routing judged by the new crossing and budget checks (seed 1, synthesis 90ac35c10632d2d4)

The crossing check now bounds each clock pair by the shorter of its two
periods and holds the synchronizers of the SDRAM channel's link state to
bounds of their own, and the I/O budgets are recomputed from each seed's
routing. The committed seed of the release 1.1 netlist was routed again
(place-and-route key d2735faeb4ace0da, every clock as in run 24) and judged
by the new scripts. Timing, hold with skew and the 30 pairs and 10 listed
synchronizers passed. The bridge clock offset c came out at 0.403 to
1.521 ns and the bridge input hold margin at 0.142 ns, as the clock plan
had assumed. The transmit budget failed on ports 1 to 3:

    RGMII 1 transmit   tx_clk skew between the port's I/O cells    0.370
    RGMII 1 transmit   skew margin at the PHY                     -0.204
    budgets: FAIL, smallest margin -0.204 ns

TXC and the data cells of ports 1 to 3 take tx_clk from different spines
or taps, 0.37 ns apart under the clock-tree allowances, which the old
0.3 ns for clock tree and board together did not cover. The old scripts had
passed this routing. The pin plan now asks the board to match TXC and its
data within 0.05 ns, which leaves 0.046 ns on ports 1 to 3 and 0.276 ns on
port 0.

Planted runs on the same outputs: rgmii0_rxc to core_clk at 9.00 ns fails
against the new 8.00 ns bound (the old check passed it against 11.11 ns),
and `u_live_seen` at 4.42 ns fails against its 3.89 ns bound.

## Run 27: the mends of release 1.2 before the fence queue (synthesis 49558014899b63ea)

The board-reset, drain, admission, walker, link-monitor and SDRAM
initialization mends were placed together on the four seeds (place and
route ac4924b4742c3c71). Every seed met every clock, hold with skew, the
new crossing bounds and every I/O budget (smallest margin 0.046 ns, the
transmit skew of ports 1 to 3).

| seed | core_clk | sdram_clk | bridge_clk | slowest rx_clk | tx_clk |
|---|---|---|---|---|---|
| 1 | 101.81 | 133.60 | 117.69 | 134.30 | 190.77 |
| 2 | 94.26 | 154.13 | 117.30 | 130.72 | 189.25 |
| 3 | 95.34 | 145.96 | 111.84 | 132.96 | 186.36 |
| 4 | 101.96 | 146.09 | 116.99 | 142.01 | 184.13 |

The registered list-room flag took the fence list off the committed seed's
worst core path, which now runs from the host unit's command field (2.33 ns
logic, 7.50 ns routing). The committed seed's margin moved to sdram_clk,
0.2 %, on channel 0's engine from `stripe_held` through the bank decode to
`d_hit`, eight LUT levels with 5.65 of 7.49 ns in routing, logic that no
mend touched. The fence queue of the placement engine and R_VERSION
followed this run, so the release run places a netlist of its own.

## Run 28: release 1.2 (clean checkout of 1467ad4, synthesis 862b345ac0c46311)

The release run placed the netlist with the fence queue of the placement
engine and R_VERSION 0x00010002 (place and route eaa6a191f3a0d205). Seeds 2
and 4 met every clock, hold with skew, every crossing bound and every I/O
budget. The committed seed 1 missed sdram_clk and seed 3 missed rgmii3_rxc,
so neither the requirements' bar (the committed seed and one other) nor the
release bar is met by this netlist.

| seed | core_clk | sdram_clk | bridge_clk | slowest rx_clk | tx_clk | verdict |
|---|---|---|---|---|---|---|
| 1 | 102.66 | 132.24 FAIL | 123.87 | 125.58 (rgmii3) | 190.84 | FAIL |
| 2 | 99.58 | 145.37 | 122.80 | 127.31 (rgmii2) | 181.29 | pass |
| 3 | 97.68 | 134.95 | 121.83 | 124.77 FAIL (rgmii3) | 189.97 | FAIL |
| 4 | 98.01 | 148.57 | 129.02 | 129.60 (rgmii3) | 188.82 | pass |

Seed 1's sdram_clk path starts at channel 1's `drain_valid` at (116,63) and
crosses to the bridge at (74,87) in one net of 3.17 ns, then runs through
the drain FIFO's skip test and full compare to its write pointer enable,
1.29 ns of logic and 6.27 ns of routing in all. The logic is that of
release 1.1; the distance is this placement's. Seed 3's rgmii3_rxc path
starts at port 3's `rx_reset` flop at (70,29), which drives the whole
receive side, and reaches the port's answer logic at (117,13) in 3.10 ns,
through the reply FIFO reset that now includes the transmit reset, the
current-answer push and the FIFO's write pointer (1.48 ns of logic, 6.54 ns
of routing). Both are paths where one long route meets five LUT levels. The
fixes are to present the drain FIFO's enable as one gate of `drain_valid`
with a precomputed term and to take the answer push from a local register of
the reply reset; neither was made or placed, so no figure shows them.

core_clk kept 8.5 to 14.1 % on every seed. The fence list is off its worst
paths, which now run from a descriptor stage (seed 1), the host unit's
command field (seeds 2 and 4) or a record FIFO pointer (seed 3), each with
7.6 to 8.1 ns of routing. The I/O figures (c, the clock skews and the RXC
route of port 2) were the same on all four seeds, with 0.046 ns the smallest
budget margin.

## Run 29: trial after the release (synthesis b60101c0ec539db8), not kept

A trial registered the drain FIFO's full flag from next-state compares and
its first-word flag with the phase, so that `drain_valid` met one gate
before the write enable, and took the current-answer push from a local copy
of the reply reset. It passed the host, port and common benches and all 59
top-level cases, but every seed missed sdram_clk (117.98 to 129.42 MHz) and
seeds 1 and 4 also core_clk (87.59 and 89.00 MHz). Seed 1's sdram_clk path
still starts at a channel's `drain_valid` and now ends in the skip flag's
update, 1.84 ns of logic and 6.55 ns of routing. The trial is not in the
tree; the drain path between the channels and the bridge stays the open
closure item.

## Run 30: drain input stage, answer push and first-slot register (working tree after commit 3b3b6a8, synthesis 5fce90df52e89511)

The bridge took each channel's drain words and the SDRAM reset through one
register stage, the current-answer push of the receive port lost its term
of the reply reset (the FIFO's write side is held by its asynchronous reset),
and the admission's first-page table was written and read at registered
slot numbers instead of a subtraction. Place and route aad744badfb0404e.
Every seed met every clock, hold with skew, every crossing bound and every
I/O budget (smallest margin 0.046 ns, the transmit skew of ports 1 to 3).

| seed | core_clk | sdram_clk | bridge_clk | slowest rx_clk | tx_clk |
|---|---|---|---|---|---|
| 1 | 94.14 | 147.95 | 113.13 | 140.39 | 185.32 |
| 2 | 98.58 | 145.96 | 120.77 | 137.42 | (not noted) |
| 3 | 98.27 | 144.40 | 120.73 | 133.60 | (not noted) |
| 4 | 97.58 | 147.10 | 119.01 | 137.08 | (not noted) |

The drain path between the channels and the bridge, which seed 1 of run 28
missed, left the worst sdram_clk paths; the committed seed's worst sdram_clk
path ran in channel 0's engine from `stripe_held` through the bank decode to
`d_hit`. The same RTL out of context missed three units: sdram_channel
(170.77 MHz on sdram_clk), port_rx (161.60 MHz on rx_clk) and host_block
(114.47 MHz on core_clk). The tx_clk figures of seeds 2 to 4 were read in
the run's reports and not noted down before the build folder was lost.

## Runs 31 and 32: shorter unit paths for the out-of-context bars (synthesis d646c43998cce6e7)

The SDRAM engine compared each bank's open row with both the held stripe
and the drain head and picked the result last, and split the fence pop flag
from its pop; the transport's header stages used registered position
decodes; the host unit kept the abort flag of each port and the read and
barrier flags of the command in registers; R_VERSION became 0x00010003.
Run 31, on the same changes before R_VERSION, was stopped unfinished for
that change and gave no figure. Run 32 (place and route a5759df820f7c6ad)
finished seeds 1 and 3, which met every clock:

| seed | core_clk | sdram_clk | bridge_clk | slowest rx_clk | tx_clk |
|---|---|---|---|---|---|
| 1 | 97.61 | 164.77 | 116.59 | 141.20 | 187.13 |
| 3 | 95.17 | 149.14 | 122.01 | 145.62 | 180.80 |

Seeds 2 and 4 were still in placement when the machine running them
stopped, so the run's verdict (hold, crossings and I/O budgets included) was
never reached, and a second start of the same run was stopped when the next
change was made. Out of context on this RTL port_rx (177.40 MHz),
host_block (126.89 MHz on core_clk) and transport_rx passed, and
sdram_channel missed with 151.17 MHz on sdram_clk against 178 MHz. Its path
ran from the priority lane's `p_ok` through the decision, the write head's
pop and load to the spare register's clock enable, six LUT levels with
5.14 ns of routing.

## Run 33: the head pops written out (RTL of commit 5debbbb, synthesis a01cc1b57c7f79c8)

Place and route 0db056b47890053f, the first run of the RTL that release 1.3
carries. Seeds 1, 2 and 3 met every clock, hold with skew, every crossing
bound and every I/O budget, which is the release bar (the committed seed and
two others). Seed 4 missed core_clk.

| seed | core_clk | sdram_clk | bridge_clk | slowest rx_clk | tx_clk | verdict |
|---|---|---|---|---|---|---|
| 1 | 96.30 | 156.32 | 119.43 | 152.95 (rgmii1) | 189.75 | pass |
| 2 | 99.03 | 146.37 | 121.68 | 145.29 (rgmii2) | 195.31 | pass |
| 3 | 99.20 | 148.83 | 118.18 | 143.37 (rgmii2) | 173.52 | pass |
| 4 | 85.46 FAIL | 154.20 | 123.62 | 144.80 (rgmii2) | 186.92 | FAIL |

Seed 4's core_clk path lies in port 2's placement reader, from its skid
buffer's read pointer through the fetch and skip logic to the packet FIFO's
read pointer enable: 2.30 ns of logic and 9.40 ns of routing, with the
cells spread over rows 43 to 71 of column 101. No change of this series
touched that logic. The I/O figures were the same on all four seeds and the
same as in runs 27 and 28: c 0.403 to 1.521 ns, the bridge input hold margin
0.142 ns, and the smallest margin 0.046 ns (transmit skew of ports 1 to 3).
Every clock's hold margin with the clock tree's skew was 0.037 ns or more.

## Run 34: release 1.3 (clean checkout of 5debbbb, synthesis a01cc1b57c7f79c8)

The release run synthesized and placed the RTL of run 33 from an empty
build folder and reached the same keys (place and route
0db056b47890053f). Every figure of its four seeds, clocks, hold with skew,
crossings and I/O budgets, equals that of run 33: seeds 1, 2 and 3 pass and
seed 4 misses core_clk at 85.46 MHz, so the release bar and the
requirements' bar are met. `placement.png` shows the placement of this
run's committed seed: the ports at the top, the channels at the left and
right edges, the engines in the two halves of the core and the host and
bridge at the bottom.
