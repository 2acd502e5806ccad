# Line coverage and gate-level smoke runs

## Release 1.1, commit 24a98d8

The release run covered 98.0% of the 3,097 design lines over all 48
top-level cases, and every case passed its checks in the coverage build,
prefetch_region_end included. That case failed in the coverage build of
release 1.0 because Verilator 5.046 with `--coverage-line` took each load
of the walker's prefetch lookup at the offset of the load before it
(`tests/cases/sim/coverage_order`). The walker now forms the slot number in
a signal of its own. The smoke case passed on the synthesized netlist in
45.9 min, with the counter check at its end.

## Release 1.0, commit 7ec8424

The release run (`make release` on a clean checkout of commit 7ec8424) ran
`make coverage` over all 43 top-level cases in 418 s, six cases at a time,
beside the other release stages:

```
total                                2949     2886   97.9%
coverage: 97.9% of 2949 design lines, bar 90.0% met
coverage: commit 7ec8424
coverage: 43 cases, 1 failed their checks, 0 did not run, 418 s
```

Every case ran to its end. prefetch_region_end failed its check in this
coverage build (R_WALKS 0x1b where 0x1c was expected at its "second" step)
and passed in the plain build of the same release run, as in the first
release run at commit a26bc19 (97.9% of 2,943 lines). A monitor bound into
the walker for a rerun of this case in both builds (not committed) showed the
same four prefetch slots in both builds at the edge that loads a lookup, and
a different lookup entry after it: the coverage build loaded slot 1's lookup
from the packed slot array seven bits off, and the lookups of slots 2 and 3
from the slot below them. The two builds differ only in Verilator 5.046's
`--coverage-line` instrumentation, so this is taken as a fault of that
build, not of the design; it was not reduced to a small example. The case is
counted in the figure and listed in the README's known issues. The earlier
runs follow.

## 1 Line coverage, commit 6df777f with uncommitted changes

`make coverage` builds the top-level testbench in Verilator 5.046 with
`--coverage-line`, limited to the design sources by `scripts/coverage.vlt`,
runs every case in `tests/cases/top/` on that one build and merges the
results with `verilator_coverage`. A line counts as covered when any line or
branch point whose span holds it was hit in any instance. Continuous
assignments carry no point, so the files made only of assignments and
instances (`rtl/io/*`, `host_block.sv` and the packages) are not counted.
The target fails below 90%, when a case does not reach its end (crash,
time-out, no coverage data) or when a line of the coverage file cannot be
parsed. A case that ends but fails its check still counts toward the figure.

The run of 32 cases took 18 min 22 s on one core:

```
total                                2634     2549   96.8%
coverage: 96.8% of 2634 design lines, bar 90.0% met
coverage: commit 6df777f with uncommitted changes
coverage: 32 cases, 6 failed their checks, 2 did not run, 1101 s
```

The target still failed, because revoke_at_miss_compare and ring_full_revoke
ran into the testbench time-out, so their lines are left out of the figure.
Four more cases ended with a failed check (full_buffer_miss,
prefetch_region_end, recovery_walk_bound, scrub_after_invalidate_same_index)
and are counted. The earlier runs are given in the following table.

| run | cases | did not run | lines | covered | share |
|---|---|---|---|---|---|
| smoke alone, commit 03c0edb with uncommitted changes | 1 | 0 | 2,449 | 2,165 | 88.4% |
| every case, one run earlier (commit not recorded) | 32 | 3 | 2,568 | 2,469 | 96.1% |
| every case, commit 6df777f | 32 | 2 | 2,634 | 2,549 | 96.8% |

The largest blocks left uncovered point at the cases still missing. They are
listed in the following table.

| lines | block | what no case does |
|---|---|---|
| 10 | placement.sv 397-406 | SYNC arriving while a write is open |
| 8 | host_unit.sv 663-671 | ring consumer index update (ring_full_revoke timed out before it) |
| 4 + 4 | placement.sv 419-431 | continuation packet outside its extent, address or write id |
| 4 | placement.sv 499-502 | port loss while a write waits on its region |
| 4 | phy_regs.sv 118-121 | write to R_PHY_CONTROL |
| 3 | walker.sv 239-241 | page-table entry that is not valid |
| 3 + 3 + 3 | host_unit.sv 256-263, 691-693 | bad byte enables, write to an unmapped or read-only register, consumer index beyond the ring |
| 3 | mac_rx.sv 118, 134, 206 | bad preamble, RX_ER and a bad header |

The full list by file is in `build/covnet/coverage/report.txt`, and
annotated sources are in `build/covnet/coverage/annotated/`.

The checks were seen to fail as follows.

| fault | result |
|---|---|
| smoke alone (`scripts/coverage.sh smoke`) | 88.0%, "bar 90.0% missed", exit 1 |
| two cases timed out in the full run | "did not run to its end", exit 1 |
| `sim_top.sh` broken by a concurrent edit | all 32 cases "did not run", "no coverage data", exit 1 |
| garbled record in the coverage file | "unparsed line", exit 2 |
| empty coverage file | "no coverage header", exit 2 |
| no point under `rtl/` | "no point in a file under", exit 2 |

## 2 Gate-level smoke run

`make netlist` runs `scripts/synth.sh`, writes the synthesized design
(`build/synth/current/atbara_top.json`) as Verilog with yosys
`write_verilog` and runs the smoke case on it in Verilator with the top-level
testbench and the same checker as the RTL run. The cells are simulated with
the models of the yosys install (`ecp5/cells_sim.v`, and `simcells.v` for
the four tristate buffers of the MDIO lines), except for the following.

| cell | model used | reason |
|---|---|---|
| DP16KD | `tb/netlist/ecp5_cells.sv` | an empty black box in `cells_sim.v` |
| TRELLIS_IO | `tb/netlist/ecp5_cells.sv` | the install's model tests T against z, which Verilator takes for a tristate at the top |
| EHXPLLL, DELAYG, IDDRX1F, ODDRX1F | `tb/prim/ecp5_prims.sv` | not in `cells_sim.v` |

The testbench also probes the design below its pins (reset taps, cache and
walker state, block RAM contents for bit flips). The flattened netlist keeps
no hierarchy, so `scripts/netlist_tb.py` builds a copy of `tb/top` in which
each such reference reads a stand-in of zero, while references to nets of the
netlist's top module (core_rst, tx_clk) are kept. In this run 84 references
were redirected: 12 in tb_controls.svh, 22 in tb_ecc.svh, 4 in tb_full.svh
and 46 in tb_race_probe.sv. Only cases that need none of them can run on the
netlist, which holds for smoke.

The netlist of synthesis key 2ff346354839a70f (RTL between commits aedc764
and 2a79aa2, with uncommitted changes) has the following cells:

```
   4820   CCU2C          20   DELAYG        109   DP16KD          4   EHXPLLL
     20   IDDRX1F     26733   LUT4           26   ODDRX1F       1769   TRELLIS_DPR16X4
  38246   TRELLIS_FF    103   TRELLIS_IO      4   $_TBUF_
```

The build ran through `scripts/netlist_sim.sh`, but sim_top.sh was edited
while it ran and stopped with a syntax error once the build had finished. The
built testbench was then run on smoke by hand, with the same `refmodel/gen.py`
and `atbara_ref.check` steps that sim_top.sh takes. It compared everything
the RTL run compares and found no difference:

```
pool: 13472 words written, 13472 expected, 0 ring words, 0 differences
records: 12 events, 2 of 2 read values compared, ECC corrected 0x00000000 double 0x00000000, 0 errors
smoke: 44 completions, 24576 dumped and 13472 written words compared, latency max 9.43 us, 0 errors
```

It still fails, because the testbench counted 22 reset violations ("bridge
read a new command in core reset", 575 to 1,185 ns). The stand-in was 64 bits
wide, so in the concatenation that forms the testbench's domain-reset vector
it pushed the four real reset bits out, the vector read zero, and the
core-reset checks were armed at board reset instead of after every domain had
left its power-up reset, as they are on RTL. The stand-in is now one bit
wide. A rebuild with the fix, on the netlist of synthesis key
da25720b49fbf11d, was stopped after 53 minutes with its last C++ group still
compiling, so the fix has not been run on the netlist.

The times are given in the following table.

| step | wall time | note |
|---|---|---|
| `write_verilog` | 8 s | 976,259 lines |
| Verilator and C++ build, 3 jobs | 51 min 55 s | 112 CPU minutes, machine shared |
| smoke on the netlist | 3 min 2 s | 1.82 ms simulated at 10.1 µs/s (RTL: 101 µs/s) |

An earlier build of an older netlist (synthesis key 334d9fadb2c0ee48) with
an older testbench copy gave the same 44 completions and 24,576 matching
words. The full smoke case finishes well inside 60 minutes, so no shorter
netlist case was written. A first build with one C++ group per job left one compile
running for over 70 minutes, so the generated C++ is now cut into 16 groups.

The checks were seen to fail as follows.

| fault | result |
|---|---|
| no synthesized design (`-d` to a missing or empty file) | "no synthesized design", exit 1 |
| truncated JSON | yosys "Unexpected EOF", "write_verilog failed", exit 1 |
| time-out cut to 100 µs, same netlist testbench | 23 testbench failures, checker exit 1 |
| 64-bit stand-in (the fault above, unplanned) | 22 reset violations, run fails |

A fault planted in the netlist itself (a changed LUT4 INIT) was not run,
since it needs its own 50-minute build. The gate-level run has zero delays,
so it checks the mapped logic and the cell models, not timing.

## 3 Open points

- `make coverage` fails today on the two cases that time out
  (revoke_at_miss_compare, ring_full_revoke), although the figure is met.
- `make netlist` has not yet passed. Its one complete run failed on the
  stand-in width described above, and the fix is not yet run.
- The sim_top.sh build key holds sim_top.sh itself, so any edit of it
  rebuilds the netlist testbench (about 50 minutes).
- A case that needs a probe below the pins reads zero there on the netlist
  and may fail or pass for that reason alone. Only smoke is run.

### Passing run, commit dd47aac

`make netlist` was run again, whole, on the netlist of commit dd47aac
(synthesis key ca6d950e27224457) with the corrected stand-in. It built in
about 50 minutes and passed:

```
PASS smoke (174 s) build/covnet/netlist/runs/verilator/smoke: 44 completions,
24576 dumped and 13472 written words compared, latency max 9.50 us, 0 errors
```

The two later RTL commits (a0a1465 and 308609c, a register each in the host
unit, the bridge and the walker) have not been run on the netlist.
