# SDRAM channel, out-of-context timing

## 1. Result

The channel (`sdram_channel`, one of two instances) was placed and routed alone
with `scripts/ooc.sh sdram_channel build/sdram/ooc "core_clk=120 sdram_clk=178"`
over `rtl/pkg/atb_pkg.sv`, `rtl/common/cdc_sync.sv` and `rtl/sdram/*.sv` on the
LFE5U-85F, speed 8, CABGA554, static placer. Both clocks meet their targets on
the default seed. The figures before and after the changes of section 2 are
given in the following table. The "before" column is a new run of the
committed sources, which reproduced the earlier record exactly.

| item                  | before     | after      | target or budget |
|-----------------------|------------|------------|------------------|
| sdram_clk Fmax        | 159.08 MHz | 183.55 MHz | 178 MHz          |
| core_clk Fmax         | 163.80 MHz | 165.95 MHz | 120 MHz          |
| TRELLIS_COMB          | 2,865      | 2,830      | about 2,500 LUTs |
| TRELLIS_FF            | 3,021      | 3,008      |                  |
| DP16KD                | 4          | 4          | 4                |
| TRELLIS_RAMW          | 83         | 79         |                  |

```
Info: 	        TRELLIS_COMB:    2830/  83640     3%
Info: Max frequency for clock  'core_clk': 165.95 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'sdram_clk': 183.55 MHz (PASS at 178.03 MHz)
```

The same netlist was routed with two further seeds, side by side. The results
are listed below.

| seed    | sdram_clk  | core_clk   |
|---------|------------|------------|
| default | 183.55 MHz | 165.95 MHz |
| 2       | 194.44 MHz | 165.18 MHz |
| 3       | 180.18 MHz | 161.03 MHz |

Every seed meets the target, with margins of 3.1 %, 9.2 % and 1.2 %. That is
less margin than the full device is likely to need.

## 2. Cause and fix

Each run changed one group of paths. The figures of every run are listed in
the following table. Runs 1 to 8 were made on the sources as first written,
and run 8 was repeated on the committed sources with the same result.

| run | change                                                                  | sdram_clk  | core_clk   |
|-----|-------------------------------------------------------------------------|------------|------------|
| 1   | first build                                                             | 139.88 MHz | 94.50 MHz  |
| 2   | table check split over two core cycles, response room and fence flags registered, retire gate registered | 156.52 MHz | 159.03 MHz |
| 3   | column gate and last column registered                                  | 152.18 MHz | 162.05 MHz |
| 4   | head stage as two alternating slots (mapped to LUT RAM by synthesis)    | 154.20 MHz | 159.52 MHz |
| 5   | head stage with a registered output and a spare loaded on every take    | 155.55 MHz | 158.43 MHz |
| 6   | every queue word enters through the spare, fence pop gated by registers | 167.64 MHz | 162.21 MHz |
| 7   | priority pick registered with the flags                                 | 144.59 MHz | 162.21 MHz |
| 8   | run 7 withdrawn, run 6 logic kept (the committed sources)               | 159.08 MHz | 163.80 MHz |
| 9   | priority-lane fence added, hold full registered, head mask, data, tag and position loaded a cycle after the pop, response read pointer sent as a registered Gray code | 160.82 MHz | 161.47 MHz |
| 10  | decision taken from the state and the last column only, operation register on one enable | 169.43 MHz | 162.73 MHz |
| 11  | hold positions kept and compared in queue depth plus one bit            | 159.46 MHz | 159.69 MHz |
| 12  | queue fetch from a registered "entries stocked" flag                    | 181.36 MHz | 161.32 MHz |
| 13  | oldest hold entry read into registers, retire held for one cycle after it changes | 169.38 MHz | 160.44 MHz |
| 14  | a registered done flag per SDRAM timer                                  | 169.35 MHz | 160.13 MHz |
| 15  | priority-lane fence flag taken off the pop                              | 182.95 MHz | 161.08 MHz |
| 16  | hold ports narrowed to the compare width, no change of logic            | 183.55 MHz | 165.95 MHz |

In run 1 the block RAM output of the bucket table (4.26 ns clock to output)
fed a 16-bit window compare in the same core cycle, so the check was moved
one cycle later. Run 7 registered the priority pick, but it moved the barrier
compare and the row compare into one stage, and two tests then failed, so it
was withdrawn.

The critical path of run 8 ran from the drop pointer of the fence hold through
its full compare, the fence pop and the write head pop to the head registers
(6.29 ns against 5.62 ns, 4.81 ns of it routing). Every stage on it was a
compare of 16-bit positions or a pop that enabled about 130 head registers.
Run 9 took the full compare off the path and cut the pop fanout to the fields
that the row flags read, which left the decision in front of the pop as the
limit. The decision had included the column gate and a bank-moved flag, but a
last column always has its gate open, and PRECHARGE or ACTIVE is never
followed by a decision in the next cycle, so run 10 dropped both terms. The
testbench checks the first of these on every cycle.

Runs 11 to 14 each removed the path that the run before had ended on (hold
compare, queue fetch, hold RAM read, timer compare). The spread between runs
12, 13 and 14 is put down to placement, because each change removed a path
without lengthening another. Run 15 removed a path through the new
priority-lane fence logic, which had fed the pop back into its own flag. Its
seeds 2 and 3 gave 188.22 MHz and 175.35 MHz, the second on the read of the
oldest unanswered fence into the fence gap subtract. Run 16 is the recorded
result.

The remaining critical paths are the write queue's read pointer through the
stock subtract to the stocked flag (5.45 ns on the default seed, 5.14 ns on
seed 2) and, on seed 3, the priority flag through the decision to the state
register (5.55 ns).

## 3. LUTs

The LUT count fell by 35, and it remains 13 % above the specification's
figure of about 2,500. Synthesis reports 1,446 LUT4, 354 carry cells (708
TRELLIS_COMB) and 79 distributed RAM blocks, which take the other 676.
Before the changes the figures were 1,545 LUT4 and 326 carry cells. The four
block RAMs hold the write queue and the bucket table, which uses every block
RAM of the channel's share, so the priority, drain and response queues and the
two holds stay in distributed RAM.

The positions of the queues are 16 bits wide, and narrowing them was
considered and not done. A drain stripe read waits behind the write position
that was current when it was queued, and with 16 stripes waiting on the drain
share more than 5,000 writes can be issued meanwhile. The sign compare of
that gap then needs at least 14 bits, so the saving would have been small
against the risk of a stripe that never issues. The four 32-bit statistics
counters are part of the port list and were kept.

## 4. Open

The target is met on three seeds, with 1.2 % margin on the worst. The next
steps are a stocked flag taken from a registered entry count, a registered
take flag for each head, so the pop needs one LUT after the decision, and the
oldest unanswered fence position read into a register in the same way as the
oldest held entry. Hold time was not checked separately, the full device was
not routed with these sources, and the LUT count is still above the
specification's figure.

## 5. Timing closure changes of the full device (commit 0e985dc)

The engine's state, its read hold and its FIFOs were changed for the
place-and-route runs 11 to 15 of the whole image, and the channel was rerun
with `scripts/ooc_all.sh sdram_channel` (the same script and targets,
default seed). The figures are listed below.

| sources | change | sdram_clk | core_clk | TRELLIS_COMB |
|---|---|---|---|---|
| 0e985dc | Gray pointers decoded bit by bit, power-up count compared on its next value, read done without the write turn gate, hold full flag with the push at its last LUT | 190.69 MHz | 162.73 MHz | 2,860 |
| 7390a98 | as above, with each candidate's first state registered and loaded into the state | 156.49 MHz | 163.45 MHz | |

With a register loaded into the state, synthesis did not take the state for
a state machine and kept it binary, so every state test became a 4-bit
compare. The decision now loads only constants, and the state is recoded
one-hot again.

## 6. Release 1.3 (commit 5debbbb)

The channel was rerun with `scripts/ooc_all.sh sdram_channel` (default
seed) on three netlists of the release 1.3 series; the last figure is also
that of the release run.

| sources | change | sdram_clk | core_clk | TRELLIS_COMB |
|---|---|---|---|---|
| run 30 RTL (commit 8be4db5 with the transport's first-slot register) | drain input stage in the bridge, no engine change | 170.77 MHz | (not noted) | |
| run 32 RTL | row compares for the held stripe and the drain head, fence pop flag split | 151.17 MHz | 161.71 MHz | |
| 5debbbb | write and drain head pops written as the decision states and takes, `p_ok` in the last gate | 186.32 MHz | 164.74 MHz | 2,972 |

On the run 32 netlist the worst path ran from `p_ok` through the decision,
the write head's pop and load to the spare register's clock enable, six LUT
levels with 5.14 ns of routing. Both takes of the heads already exclude a
word break, so the decision's `word_break && p_ok` term adds nothing to
their pops; the rewrite drops it and leaves `p_ok` one gate before the
load. yosys `equiv_simple` and `equiv_induct` proved the engine equal to
the one before the rewrite.
