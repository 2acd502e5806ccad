# Out-of-context timing of the placement engine and the write path

One placement engine (`placement` with `placement_reader` and `placement_stage`) and the shared write path were each synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static` against a 120 MHz clock, one third above the 90 MHz core clock. The engine was routed again after the translation retry, the quiesce answer and the miss-stall output were added. The commands were `scripts/ooc.sh placement build/placement/ooc_placement "clk=120" ...` with the package, `sync_fifo.sv` and the three engine files, and `scripts/ooc.sh write_path build/placement/ooc_write_path "clk=120" ...` with the package and `write_path.sv`. Only the default seed was run.

## 1. Results

The final figures are listed below. LUT and flip-flop counts are nextpnr's TRELLIS_COMB and TRELLIS_FF figures before packing, which include carry cells and the LUTs used as distributed RAM. The card has four engines and one write path.

| unit | Fmax | target | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | budget LUTs |
|---|---|---|---|---|---|---|---|
| placement, one engine | 142.31 MHz | 120 MHz | 3,394 | 1,767 | 149 | 0 | 3,500 |
| write_path, five requesters | 146.78 MHz | 120 MHz | 582 | 433 | 0 | 0 | (part of the core) |

```
placement   Info: Max frequency for clock 'clk': 142.31 MHz (PASS at 120.00 MHz)
write_path  Info: Max frequency for clock 'clk': 146.78 MHz (PASS at 120.00 MHz)
```

The critical path of the engine is the ready chain of the datapath. It starts at the read pointer of the run queue, passes the queue's fetch logic, the room checks of the staging builder and the word pairing stage, and ends on the clock enable of the realigned half-word register (7.03 ns, 5.37 ns of it routing). Before the last change it ended on the reset input of the destination word register of the same stage (7.06 ns).

```
Info:   clk-to-q  0.40  0.40 Source u_stage.u_run_fifo.rptr_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  7.03 Source u_reader.h_data_TRELLIS_FF_Q_13.CE
Info: 1.65 ns logic, 5.37 ns routing
```

The bounds check and the rotator are not on the critical path. The region descriptor is registered as it arrives from the table, and each 64-bit or 65-bit adder and comparator of the sequence and bounds checks has its own register stage, so no carry chain feeds another in one cycle. The rotator takes a constant byte shift per packet (VA[1:0]) and needs one 4:1 byte select per lane.

## 2. Runs

The first engine run inferred the 64 x 72-bit staging ring as two DP16KD blocks, because yosys merged the output register into a block RAM read port. The specification budgets no block RAM for the engines, so the ring is now marked `ram_style = "distributed"`. This costs about 570 LUTs and 4.9 MHz.

The first write path run reached 124.01 MHz. The round robin computed the next owner as (owner + step) mod 5, which yosys built as adders and remainder logic in front of the owner register. The arbiter now keeps a mask of the requesters above the last owner and picks the lowest set bit, first among the masked requesters and then among all.

| run | unit | change | Fmax | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|---|
| 1 | placement | staging ring in block RAM | 146.50 MHz | 2,524 | 1,775 | 2 |
| 2 | placement | staging ring in LUT RAM | 141.60 MHz | 3,090 | 1,695 | 0 |
| 3 | placement | SYNC abort, in-order fence answers, package channel hash | 141.62 MHz | 3,186 | 1,704 | 0 |
| 4 | placement | translation retry, quiesce answer, miss-stall output | 142.31 MHz | 3,394 | 1,767 | 0 |
| 1 | write_path | owner modulo five | 124.01 MHz | 625 | 428 | 0 |
| 2 | write_path | mask round robin | 146.78 MHz | 582 | 433 | 0 |

Run 4 added the retry of a piece after a sweep, the quiesce answer and the miss-stall pulse. The quiesce logic counts the words of placed pieces owed to the write path in a 12-bit counter, and a second 12-bit counter holds the words still owed when the held packet has pushed its last piece. With the piece word count, the VA page kept for a retried piece and the 5-bit translation wait counter, this accounts for the 63 added flip-flops. The 208 added cells were not broken down by function. None of the new logic lies on the ready chain, and the Fmax moved by routing alone. The engine now uses 97% of its budget of 3,500 LUTs, so later additions to it must be paid for elsewhere.

## 3. Not checked

Only the default seed was routed. The write path was not changed in run 4 and was not routed again. Paths from the input ports and to the output ports were not examined, so the engine's combinational outputs (`desc_pop`, `rgn_req`, `xl_req`) and the write path's `wr_ready` will be timed only in the full image. The four engines were not routed together with the write path.

## Loss flush and completion count (commit 294d02f)

The engine now drains its port's descriptor FIFO after a loss and reports
the writes it aborts. Rerun with the same script and target: 140.71 MHz
against 120 MHz, 3,428 TRELLIS_COMB and 1,789 TRELLIS_FF.

## 3. Timing closure changes of the full device (commit 0e985dc)

The owed-word count of the quiesce answer now takes each cycle's change a
cycle late, and the loss flush waits for the port's descriptor FIFO as well
as its stage. The engine was rerun with `scripts/ooc_all.sh placement`
(default seed): 152.23 MHz against 120 MHz, 3,443 TRELLIS_COMB, 1,800
TRELLIS_FF and 149 TRELLIS_RAMW.
