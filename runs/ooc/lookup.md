# Out-of-context timing of the lookup units

The region table and the translation cache (with its walker) were each synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static` against a 120 MHz clock, which is one third above the 90 MHz core clock. The command is `scripts/ooc.sh region_table build/lookup/ooc_region_table "clk=120" ...` (and the same for `xlate_cache`), with the package, `secded_pkg.sv`, `secded.sv` and the unit's own files. Only the default seed was run.

## 1. Results

The final figures of both units are listed below. LUT and flip-flop counts are nextpnr's TRELLIS_COMB and TRELLIS_FF figures before packing, which include carry cells.

| unit | Fmax | target | TRELLIS_COMB | TRELLIS_FF | DP16KD | budget LUTs / RAMs |
|---|---|---|---|---|---|---|
| region_table | 146.91 MHz | 120 MHz | 1,371 | 1,385 | 32 | 2,000 / 32 |
| xlate_cache with walker | 141.92 MHz | 120 MHz | 3,234 | 2,723 | 32 | 5,000 / 32 |

```
region_table  Info: Max frequency for clock 'clk': 146.91 MHz (PASS at 120.00 MHz)
xlate_cache   Info: Max frequency for clock 'clk': 141.92 MHz (PASS at 120.00 MHz)
```

The critical path of the region table runs from an EBR data output through the two-bank select and the write forwarding into the register in front of the SECDED decoder. The EBR clock-to-output alone is 4.26 ns of the 8.33 ns period.

```
Info:   clk-to-q  4.26  4.26 Source g_bank[1].table_ram.0.4.DOB3
Info:      setup  0.00  6.81 Source raw_word_TRELLIS_FF_Q_60.DI
```

The critical path of the translation cache runs from the registered sweep region through the region compare of the walker's queue into a synchronous reset of its age matrix (7.05 ns).

## 2. Translation cache runs

The first routed run of the translation cache failed at 86.98 MHz. Its round robin among the four ports and the sweep kept a 3-bit pointer and indexed the requests modulo five, which yosys built as adder and remainder logic, about ten levels from the pointer register to the request registers. The arbiter was rewritten with a mask register that marks the requesters after the last grant, so the grant is a priority pick over at most five bits.

The run after a later walker change came in at 123.85 MHz. The walker chose its next walk (oldest demand, else a prefetch slot by rotating pointer) and loaded the chosen entry into its address register in one cycle, eight levels with 6.24 ns of routing. The choice is now registered one cycle ahead and checked against the entry's valid bit when used. The next run reached 129.22 MHz, limited by the four-bank select behind the EBR outputs with 1.75 ns of routing from the EBR. The four bank outputs are now registered unselected and the select was moved in front of the decoder, at a cost of 216 flip-flops and no added latency.

| run | change | Fmax | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|
| 1 | pointer modulo five | 86.98 MHz | 3,105 | 2,505 |
| 2 | mask round robin | 139.45 MHz | 3,096 | 2,506 |
| 3 | walker prefetch slots reset apart from the sweep (same logic) | 123.85 MHz | 3,070 | 2,506 |
| 4 | next walk chosen a cycle ahead | 129.22 MHz | 3,078 | 2,507 |
| 5 | bank outputs registered before the select | 141.92 MHz | 3,234 | 2,723 |

The walker logic of run 3 was equivalent to that of run 2, where its path was not the critical one, so single-seed figures carry a placement spread of about 1 ns on such paths.

## 3. Flow script

The first region table run reported no figure although nextpnr passed. The static placer writes UTF-8 progress characters into the log, so `grep` treated the log as binary and printed nothing. Both `grep` calls in `scripts/ooc.sh` now read the log as text (`grep -a`).

## 4. Not checked

Only the default seed was routed. Paths from the input ports and to the output ports were not examined. The tag compare and the hash adders were not the critical path of either run, and their own slack was not recorded.

## Tagged walker reads and sweep outputs (commit 294d02f)

The walker tags each read with a sequence and checks the tag of each
response, and the cache reports the region under sweep to the ports.
`xlate_cache` rerun with the same script and target: 147.41 MHz against
120 MHz, 3,238 TRELLIS_COMB and 2,734 TRELLIS_FF.

With the walker's responses registered (commit 5ff4b83) the unit reached
155.26 MHz against 120 MHz.

With the walker's tag test and entry check made per channel in front of its
response registers, the unit reached 132.63 MHz against 120 MHz, with 3,647
TRELLIS_COMB and 2,921 TRELLIS_FF (134.37 MHz, 3,560 and 3,035 with the RTL
of commit 7ec8424 in the same script). Both runs end on the lookup
arbitration, from a slot's full flag to a stage request.
