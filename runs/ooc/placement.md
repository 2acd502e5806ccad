# Out-of-context timing of the placement engine and the write path

One placement engine (`placement` with `placement_reader` and `placement_stage`) and the shared write path were each synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static` against a 120 MHz clock, one third above the 90 MHz core clock. The commands were `scripts/ooc.sh placement build/placement/ooc_placement "clk=120" ...` with the package, `sync_fifo.sv` and the three engine files, and `scripts/ooc.sh write_path build/placement/ooc_write_path "clk=120" ...` with the package and `write_path.sv`. Only the default seed was run.

## 1. Results

The final figures are listed below. LUT and flip-flop counts are nextpnr's TRELLIS_COMB and TRELLIS_FF figures before packing, which include carry cells and the LUTs used as distributed RAM. The card has four engines and one write path.

| unit | Fmax | target | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | budget LUTs |
|---|---|---|---|---|---|---|---|
| placement, one engine | 141.62 MHz | 120 MHz | 3,186 | 1,704 | 149 | 0 | 3,500 |
| write_path, five requesters | 146.78 MHz | 120 MHz | 582 | 433 | 0 | 0 | (part of the core) |

```
placement   Info: Max frequency for clock 'clk': 141.62 MHz (PASS at 120.00 MHz)
write_path  Info: Max frequency for clock 'clk': 146.78 MHz (PASS at 120.00 MHz)
```

The critical path of the engine is the ready chain of the datapath. It starts at the read pointer of the run queue, passes the queue's fetch logic, the room checks of the staging builder and the word pairing stage, and ends on the reset input of the destination word register (7.06 ns, 5.12 ns of it routing).

```
Info:   clk-to-q  0.40  0.40 Source u_stage.u_run_fifo.rptr_TRELLIS_FF_Q_1.Q
Info:      setup  0.29  7.06 Source u_reader.dw_last_TRELLIS_FF_Q.LSR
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
| 1 | write_path | owner modulo five | 124.01 MHz | 625 | 428 | 0 |
| 2 | write_path | mask round robin | 146.78 MHz | 582 | 433 | 0 |

## 3. Not checked

Only the default seed was routed. Paths from the input ports and to the output ports were not examined, so the engine's combinational outputs (`desc_pop`, `rgn_req`, `xl_req`) and the write path's `wr_ready` will be timed only in the full image. The four engines were not routed together with the write path.
