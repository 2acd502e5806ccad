# Host unit out of context

The run times `host_block` (bridge, host unit and their crossing FIFOs) alone
with `scripts/ooc.sh host_block build/host/ooc "bridge_clk=133 core_clk=120
sdram_clk=178"` over `rtl/pkg`, `rtl/common` and `rtl/host`. The sdram_clk
figure covers only the write sides of the two drain FIFOs.

## Result

The final run meets every target. Its figures are listed below.

| clock      | target   | Fmax       |
|------------|----------|------------|
| bridge_clk | 133 MHz  | 136.93 MHz |
| core_clk   | 120 MHz  | 123.64 MHz |
| sdram_clk  | 178 MHz  | 195.81 MHz |

The resources are compared with the specification's budget below.

| resource            | used  | budget |
|---------------------|-------|--------|
| LUT4                | 3,926 | 4,500  |
| CCU2C (carry pairs) | 321   |        |
| TRELLIS_DPR16X4     | 75    |        |
| TRELLIS_COMB        | 5,212 |        |
| TRELLIS_FF          | 2,253 |        |
| DP16KD              | 5     | 8      |

The LUT4 count is within the budget. Counted as nextpnr's TRELLIS_COMB, which
adds both halves of every carry cell and the LUTs of the distributed RAM, the
unit takes 5,212 cells and exceeds it. The five EBRs are the record FIFO
(512 x 33) and the two drain FIFOs (1,024 x 32 each).

## Runs

The first run missed all three clocks.

```
ERROR: Max frequency for clock 'bridge_clk': 99.68 MHz (FAIL at 133.01 MHz)
ERROR: Max frequency for clock  'sdram_clk': 112.51 MHz (FAIL at 178.03 MHz)
ERROR: Max frequency for clock   'core_clk': 96.53 MHz (FAIL at 120.00 MHz)
```

The sdram_clk and bridge_clk paths ran inside `async_fifo`, from the
synchronized Gray pointer through the Gray-to-binary chain and the level
subtractor into the RAM enable and the pointer increment. The binary pointer
is now registered after the synchronizer, empty and full are found by
equality instead of by the subtractor, and each binary bit is its own XOR
reduction. The core_clk path ran from the drain stripe through the channel
parity and the reservation compare into the write-path request. The channel,
the room per channel and the request are now registered in turn, with a
settling count after each stripe.

Later runs moved the limit to the receive-room compare feeding the pin
sequencer (registered, with one more word of margin), the PTE channel
parity feeding the fence counters (registered during decode) and the
register read mux (split into a counter stage and a final select).

| run | bridge_clk | core_clk   | sdram_clk  | TRELLIS_COMB |
|-----|------------|------------|------------|--------------|
| 1   | 99.68 MHz  | 96.53 MHz  | 112.51 MHz | 5,523        |
| 2   | 108.79 MHz | 119.69 MHz | 196.89 MHz | 5,611        |
| 3   | 134.61 MHz | 118.48 MHz | 187.86 MHz | 5,086        |
| 4   | 142.88 MHz | 128.22 MHz | 176.71 MHz | 5,191        |
| 5   | 136.93 MHz | 123.64 MHz | 195.81 MHz | 5,212        |

Run 4 missed sdram_clk on the linear Gray-to-binary chain, which run 5
replaces with per-bit reductions. Only the committed seed was routed, and
the bridge pins were not part of the run, so no I/O timing is covered.

## Register bus, I/O-cell bridge outputs and reset flush (commit 294d02f)

The host unit lost its 48-counter read multiplexer to the register bus, the
bridge now drives its pins from I/O-cell registers, flushes every crossing
at a reset of either side, writes its ring a cycle after the push and holds
command bursts while records wait. The unit was rerun with the same script
and targets.

| run | bridge_clk | core_clk   | sdram_clk  | TRELLIS_COMB |
|-----|------------|------------|------------|--------------|
| 6   | 141.52 MHz | 126.92 MHz | 226.04 MHz | 4,253        |
| 7   | 115.53 MHz | 129.65 MHz | 195.58 MHz | 4,434        |
| 8   | 118.50 MHz | 127.96 MHz | 226.50 MHz | 4,470        |

Run 6 is commit cbede7d (register bus only), run 7 commit 294d02f and
run 8 commit 5ff4b83, the last RTL. Run 7 misses bridge_clk by 13% of the
out-of-context margin: the record FIFO's block RAM output (4.26 ns
clock to output) feeds the record-type decode and the whole-record level
compare that the reset flush added in front of the framing state, 8.66 ns in
all. At the 100 MHz of the device the path has 1.34 ns of slack, which the
routed image must confirm (`runs/pnr/README.md`). Registering the block RAM
output would remove it and is listed as open.

The registered stages at the boundary (`host_edge`, placed in the host
region) were timed alone as a unit of their own.

| unit       | target  | Fmax       | TRELLIS_COMB | TRELLIS_FF |
|------------|---------|------------|--------------|------------|
| host_edge  | 120 MHz | 307.13 MHz | 189          | 977        |

## Timing closure changes of the full device (commit 0e985dc)

The completion queue registers its choice before it loads a record, and the
bridge drives the data bus from a state of its own, registers its idle test
and keeps a registered count of words waiting in the ring. The unit was
rerun with `scripts/ooc_all.sh host_block`.

| run | bridge_clk | core_clk   | sdram_clk  | TRELLIS_COMB |
|-----|------------|------------|------------|--------------|
| 9   | 118.34 MHz | 121.61 MHz | 187.06 MHz | 4,446        |

bridge_clk still misses its out-of-context target on the same path as run 8,
the record FIFO's block RAM output (4.26 ns clock to output) through the
record-type and level test into the framing state (8.45 ns).

## Record head stage (place-and-route runs 16 to 18)

The bridge now takes the record head from a two-entry stage, and the test
that a whole record has crossed uses a registered count of the words held.
Each form was rerun with `scripts/ooc.sh host_block` and the same targets.

| run | form of the whole-record test | bridge_clk | core_clk | sdram_clk |
|-----|-------------------------------|------------|----------|-----------|
| 10  | skid entry, FIFO output and RAM level added | 128.19 MHz | 131.80 MHz | 215.80 MHz |
| 11  | RAM level against three thresholds | 131.35 MHz | 126.10 MHz | 211.86 MHz |
| 12  | count of words held, pop inside its adder | 119.10 MHz | 130.19 MHz | 207.94 MHz |
| 13  | count of words held, both outcomes of a pop compared ahead | 139.39 MHz | 132.98 MHz | 216.83 MHz |
| 14  | run 13 with the last word of a write burst registered | 144.89 MHz | 126.89 MHz | 226.60 MHz |

Runs 13 and 14 meet every target. Run 13 is the committed form (commit
bcf97be), with 4,569 TRELLIS_COMB and 2,418 TRELLIS_FF. Run 14, the sources
of place-and-route run 18, was not kept. Run 10 ended on the level subtract
and the sum, run 12 on the ring's room through the pop into the count's
adder.
