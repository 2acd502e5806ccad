# Whole-design synthesis and packing

Run: `scripts/synth.sh` then `scripts/pack.sh` on commit 4f58c77 (the RTL is
unchanged by the two commits after it), yosys 0.69 `synth_ecp5 -nowidelut`,
nextpnr-ecp5 0.11.1 `--pack-only` for `--85k --package CABGA554 --speed 8`.

## Result

The packed design uses the device as given in the following table, which
quotes the pack report.

| resource | used | device | share | specification's estimate |
|---|---|---|---|---|
| TRELLIS_COMB (LUT cells) | 47,639 | 83,640 | 56% | 48,400 |
| TRELLIS_FF | 35,177 | 83,640 | 42% | |
| TRELLIS_RAMW | 1,769 | 10,455 | 16% | |
| DP16KD | 109 | 208 | 52% | 112 |
| EHXPLLL | 4 | 4 | 100% | 4 |
| TRELLIS_IO | 226 | 365 | 61% | about 220 |
| DCCA | 9 | 56 | 16% | |

Synthesis alone gave 25,113 LUT4, 4,781 CCU2C, 1,769 TRELLIS_DPR16X4 and
35,455 flip-flops.

## Commit a0a1465

The register bus, the boundary stages, the I/O-cell bridge outputs, the
crossing flushes and the loss flush changed the netlist. Synthesis (key
16d58afeba9d7121) gave the following cells.

| cell | count |
|---|---|
| LUT4 | 27,036 |
| CCU2C | 4,923 |
| TRELLIS_DPR16X4 | 1,769 |
| TRELLIS_FF | 38,733 |
| DP16KD | 109 |
| EHXPLLL | 4 |
| TRELLIS_IO | 103 |

The flip-flops grew by 3,278 over commit 4f58c77, most of them in the
registered stages between the core and the host unit, the response
registers and the bridge's I/O-cell registers.

## Earlier run

The first synthesis (commit 65ca9cd) used 129 DP16KD. The descriptor FIFO of
each port, 64 x 168 bits read through a register, had been mapped to five
block RAMs per port, where the plan gives it distributed RAM. `async_fifo`
now takes a LUTRAM parameter, and the port's descriptor FIFO sets it, which
takes the count to 109.
