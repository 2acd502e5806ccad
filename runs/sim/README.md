# Top-level simulation runs

## Verilator, commit eb70078

`scripts/sim_top.sh smoke tag_reuse walks_ahead` (Verilator 5.046, receive
clocks at +100, -100, +60 and -35 ppm with 0.1 ns of jitter, SDRAM models
with an assumed 4.0 ns of output delay and flight). Every case compares the
completions and the dumped SDRAM pages with the reference model.

| case | completions | SDRAM words compared | worst latency | errors | wall time |
|---|---|---|---|---|---|
| smoke | 44 | 24,576 | 9.40 µs (all writes) | 0 | 29 s |
| tag_reuse | 16 | 8,192 | 5.88 µs (all writes) | 0 | 30 s |
| walks_ahead | 196 | 12,288 | 3.60 µs (hit writes) | 0 | 14 s |

walks_ahead drew one NAK and one RNR on each of ports 2 and 3, and both
ports recovered by go-back-N.

## Icarus four-state run, commit c4a672d

`scripts/sim_top.sh -s icarus -x 300 smoke` ran to 300 µs (past the SDRAM
power-up and into traffic) in 4 min 16 s and found no unknown value on any
control output once every domain was out of reset (1.48 µs). The same run
with a forced unknown on FT_SIWU_N (`XCHECK_PLANT=1`) failed with 924
samples. A first version of the check, one `$isunknown` over a single
concatenation of every output, reported 1,424 samples although every
printed output was 0 or 1; the check now tests each output group on its own.

## Runs that decided something

The first smoke runs failed, and each failure led to a fix:
- Every bridge word read as 0: the bridge strobes had no power-up value, so
  the bridge chip saw writes before bridge_clk ran. They now power up
  inactive.
- Every translation faulted: the testbench's SDRAM model drove read data one
  edge late, so the controller took the low word before it arrived. The
  model now drives data CL - 1 edges after the READ, as a part does, and the
  controller's read delay of CAS latency plus two (the clock plan's figure)
  then reads both words. A change of that delay to CAS latency plus one was
  tried first and made both words wrong, which confirmed the cause.
- Reads also returned the inverse of the data: the model's delayed
  assignment took the value at the time it was applied, not when it was
  scheduled; the model now drives each read slot from its own process.
- The simulator would not stop: `$finish` inside a script loop returned, and
  the loop called it again; the caller is now held after `$finish`.
