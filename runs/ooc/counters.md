# Region counters out of context

The region counters add a counter block with its EBR to the region table
unit and the snapshot registers, the word selection and the request link to
the host unit. Their budget is a tenth of each unit's figure in the
requirements: 200 LUTs and 3 EBRs for the region table unit, 450 LUTs and no
EBR for the host unit. Both units were run out of context with
`scripts/ooc.sh` (static placer) on the RTL of release 1.0 (commit 7ec8424)
and on the RTL of commit d8ea66d, at the clocks of `scripts/ooc_all.sh`.
LUTs are the TRELLIS_COMB count that nextpnr reports before packing.

| unit | RTL | TRELLIS_COMB | TRELLIS_FF | DP16KD | TRELLIS_RAMW | clocks (MHz) |
|---|---|---|---|---|---|---|
| region_table | 7ec8424 | 1,371 | 1,385 | 32 | 0 | clk 146.91 (120) |
| region_table | d8ea66d | 1,551 | 1,821 | 34 | 0 | clk 147.08 (120) |
| host_block | 7ec8424 | 4,912 | 2,582 | 5 | 75 | bridge 133.05 (133.01), core 121.49 (120), sdram 189.97 (178.03) |
| host_block | d8ea66d | 5,115 | 2,927 | 5 | 75 | bridge 133.26 (133.01), core 133.71 (120), sdram 216.54 (178.03) |

The growth against the budget is given below.

| unit | LUTs | budget | EBR | budget |
|---|---|---|---|---|
| region_table | +180 | 200 | +2 | 3 |
| host_block | +203 | 450 | 0 | 0 |

The counter block keeps each region in two rows of a 512 x 72 memory, so it
takes two EBRs, and one 49-bit adder serves both rows. Most of the region
table's growth is that adder, the request registers and the answer
registers.

The host unit met its clocks only on the fourth build. The first build
missed core_clk at 111.36 MHz, a build with the violation bit registered at
the queue load missed bridge_clk at 129.45 MHz, and a build that loaded the
request fields only when sending missed core_clk at 119.03 MHz. In each the
failing path was existing logic (the event push of the host unit, and the
bridge's consumer index path), moved by the new placement. The kept build
loads the byte and violation fields of a request only for an update.
bridge_clk passes by 0.19 %, and it passed by 0.03 % before the change, so
this unit's margins rest on placement.

`make growth` (`scripts/ooc_growth.sh`) repeats both pairs of runs from a
checkout and judges them, and the release record carries its table. In the
release 1.1 run (clean checkout of commit 24a98d8) it gave the figures
below. The host unit's count there includes the registered full flag that
commit a887ff5 added to `async_fifo`, which the bridge's FIFOs also
instantiate. That is the only change to the unit's files between commits
d8ea66d and 24a98d8, so the 24 LUTs between the two figures are its own.

| unit | LUTs before | after | growth | budget | EBR before | after | growth | budget | clocks after (MHz) |
|---|---|---|---|---|---|---|---|---|---|
| region_table | 1,371 | 1,551 | +180 | 200 | 32 | 34 | +2 | 3 | clk 147.08 |
| host_block | 4,912 | 5,139 | +227 | 450 | 5 | 5 | 0 | 0 | bridge 139.65, core 130.41, sdram 215.56 |
