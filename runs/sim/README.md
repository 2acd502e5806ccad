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

## Icarus four-state run, commit c8816ef

The Icarus build now leaves out the testbench's control, bit-error and
full-length includes (`FOUR_STATE_ONLY`), whose dynamic arrays Icarus 13
cannot elaborate, and the host unit no longer takes a part-select of a
variably indexed array element, which Icarus rejected. The same command ran
to 300 µs in 140 s and found no sample with an unknown control output. With
`XCHECK_PLANT=1` it failed with 14,924 samples.

## Icarus four-state run, release 1.0

The release run at commit a26bc19 could not build the testbench in Icarus:

    rtl/host/bridge.sv:609: error: This assignment requires an explicit cast.

The bridge assigned one of two enumeration constants through a conditional
operator, which Icarus 13 rejects and Verilator and yosys accept. The line
was rewritten as an if and else with the same meaning. On that RTL (commit
a26bc19 with the rewrite, uncommitted at the time) the same command ran to
300 µs in 202 s with no sample of an unknown control output:

    PASS smoke (202 s) tb_top: four-state check to 300 us, 0 samples with unknown outputs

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

## Race, walk and backlog cases, commit dc097d2 with uncommitted changes

`scripts/sim_top.sh -t 20000` in Verilator 5.046, one case per run, three
side by side. The race cases time a host command against port writes by a
sweep of host offsets, one offset per round. The race probe
(`tb/top/tb_race_probe.sv`) only observes core signals, at the falling edge
of core_clk, and records the coincidences of the protocol models' traces:
a miss queued for the walker, a walk in progress or a miss in the tag
compare when a sweep starts. Each race case needs at least one such
coincidence, and a write whose miss a revoke caught must not complete with
ST_OK. Racing writes repeat the payload of an earlier write through an alias
region on the same page, so memory is the same whether or not they were
placed, and the whole-pool compare applies unchanged.

| case | source | result | simulated | wall | figures |
|---|---|---|---|---|---|
| pte_write_then_invalidate_then_miss | DR-5, M-3 | pass | 1.56 ms | 23 s | 5 walk reads within 1 µs before the host write of their entry, 4 within 1 µs after, each with the right value |
| invalidate_during_walk_fill | M-6 | pass | 1.97 ms | 32 s | 12 walks voided by a sweep, 6 after a leaf move and invalidate, 6 after a commit on another table |
| revoke_while_miss_queued | M-1 | pass | 2.04 ms | 31 s | 6 queued misses voided, 9 caught writes all refused |
| revoke_at_miss_compare | M-5 | pass | 6.6 ms | 88 s | revoke accepted in the compare cycle of a miss 3 times, 38 caught writes all refused |
| torn_update_sweep | DR-19 | pass | 2.00 ms | 39 s | 78 leaf writes raced, 82 placed and 78 faulted; 12 of 24 descriptor races placed, 12 refused |
| hash_lockstep_regions | DR-20 | pass | 1.01 ms | 18 s | no miss stall in the second pass on any port |
| tiny_packets_backlog | DR-17 | pass | 0.81 ms | 12 s | RNR with port 0's buffer at 65 words |
| recovery_walk_bound | DR-15 | pass | 2.24 ms | 40 s | 319 walks, longest 0.767 µs (bound 0.90); longest demand wait 3.28 µs (bound 4.49) |
| backlog_latency | DR-9 | pass | 2.15 ms | 36 s | worst small hit 9.17 µs at default limits (bar 20), 9.10 µs at the largest backlog limit (bound 66.9) |
| quiesce_after_revoke | interface | pass | 0.79 ms | 14 s | each cut write placed 3 of 8 packets, 80,640 drained bytes as reported |
| prefetch_region_end | DR-14 | fail | 1.04 ms | 15 s | walks +8 for a faulting page (expected +4), +4 for a hit with the next page cached (expected 0) |
| ring_full_revoke | DR-23 | fail | 8.54 ms | 196 s | ring filled, all ports RNR, revoke and consumer index released it; ring words swapped |
| full_buffer_miss | acceptance | fail | 1.14 ms | 23 s | port 0 buffer peak 360 words, no RNR; ports 1 to 3 at 84.5 to 87.0 MB/s |

prefetch_region_end fails on the walker. The specification (section 6.3)
prefetches rpn + 1 only after a lookup that hits or fills, and only when
that page is not cached. The walker takes a prefetch candidate from every
lookup, so a miss that then faults prefetches the next page, and a hit
prefetches a page that is already cached. The R_WALKS readings were 4, 12,
20, 32 and 36 against 4, 12, 16, 28 and 28 expected.

ring_full_revoke fails on the ring copy. With the halves of each 64-bit
ring word exchanged back, the pool compare finds no difference, so every
other word is right. The host unit writes record word 2k in bits [63:32]
of the ring word, where the pool order of the specification (section 3)
puts it in bits [31:0]:

    pool: ring slot 0 word 0: 00010000 lanes f, record has 1800010a
    pool: ring slot 0 word 1: 1800010a lanes f, record has 00010000

The rest of the case passed. Of port 0's 40 writes behind the full ring, 22
were refused by the revoke after the consumer index released the ring, and
none succeeded after a refusal. The ring was filled with 65,328
EV_BAD_COMMAND records from writes to R_ID, which the host command path
posts far faster than the ports post completions.

full_buffer_miss cannot back a port up to a full buffer with misses alone.
The pins offer no way to slow a walk except walker contention, and with all
four ports missing the longest demand wait was 3.28 µs. A 1,440-byte packet
on a new page then needs about 3.3 µs of walk and 4.0 µs of placement,
against 12.3 µs between packets at line rate, so port 0's engine never falls
behind by a whole packet. A full buffer needs about 11 packets waiting, at
least 8.9 µs of stall per packet, which only an SDRAM-domain hold gives, and
that stops the other three ports as well.

Every case was also seen to fail on a spoiled expectation, applied to a
copy of its run folder and judged again by the checker: a need raised out of
reach, a latency or walk bound lowered, the race alternatives removed, a
register offset changed, a drained word flipped. Two faults of the protocol
models were put back into copies of the walker:
- With the walk in progress no longer voided (M-6), invalidate_during_walk_fill
  failed on 128 pool words: a walk running at the start of a commit's sweep
  filled its old page behind the sweep, and the writes after the
  acknowledgement were placed there. A leaf move followed by an invalidate
  cannot show this fault, because the invalidate's host fence retires the
  move before the sweep starts, so a running walk has read the new entry.
- With queued misses no longer voided (M-1), revoke_while_miss_queued failed
  only on the probe's attribution: five writes whose miss was queued at the
  revoke's sweep were placed with ST_OK. Memory stayed right, because the
  registration after the revoke sweeps again and clears the stale fill, so
  at the pins alone this fault is not visible.

## Pool, event and ECC checks, commit e73c0db with uncommitted changes

`scripts/sim_top.sh` in Verilator 5.046 with the whole-pool check, the event
and register read compare and the bit-error deposits. Every written byte lane
recorded by the SDRAM models is compared, in 32-bit words, with the model.

| case | result | completions | pool words compared | events | simulated | wall time |
|---|---|---|---|---|---|---|
| smoke | pass | 44 | 13,472 | 12 | 1.82 ms | 28 s |
| tag_reuse | pass | 16 | 1,584 | 8 | 1.33 ms | 23 s |
| walks_ahead | pass | 196 | 10,392 | 8 | 0.76 ms | 13 s |
| descriptor_extent_overflow | pass | 36 | 4,555 | 16 | 1.05 ms | 17 s |
| ecc_single_corrected | pass | 28 | 3,528 | 8 | 0.86 ms | 14 s |
| scrub_after_invalidate_same_index | pass | 781 | 1,937 | 8 | 1.58 ms | 22 s |
| ecc_double_descriptor | fail | 20 | 3,808 | 16 | 1.20 ms | 21 s |
| ecc_double_translation | fail | 20 | 2,825 | 12 | 0.75 ms | 9 s |

Both double-bit cases fail only on words w2 and w3 of EV_ECC_DOUBLE, which
the card sends as zero where the specification asks for the key of the
failed write and the port. The top level ties the detail words of both ECC
events to zero. Their statuses, bytes placed, counts (R_ECC_DOUBLE 0x8 and
0x40000) and the later placements agree with the model.

The scrub case reached the scrub window 3 times in 12 rounds with no stale
hit. A copy of `xlate_cache.sv` whose scrub ignores writes since its read
(the planted form of the fault) gave 105 stale hits and failed. The pool
compare alone did not catch that copy, because the lookups behind the racing
one miss and refill the entry with the new translation before the probe.

Each new check was seen to fail on smoke with `CHECK_PLANT` set to
pool_value, pool_missing, pool_stray, event_missing, read_value and
ecc_count. The first scrub case, with equal write lengths on all ports, never
reached the window (0 in 8 rounds), and the check failed as it should.

## Domain resets and link losses, commit e73c0db with uncommitted changes

`scripts/sim_top.sh` on the reset and loss cases (Verilator 5.046), with the
testbench's domain-reset and PHY controls. Each domain is reset through the
card's own inputs: a PLL reference stopped at its pin (UL for tx_clk, UR for
core_clk, LL for sdram_clk), the bridge clock stopped for bridge_clk, and
RXC, drift, in-band status or PHY_INT_N for a receive domain. The PLL model
drops LOCK when its reference stops and keeps its outputs running. Every
case compares completions, pool bytes and port events with the model, and
the testbench checks that no frame or command is taken while the logic
behind it is held. Sim time includes about 0.58 ms of set-up, and wall times
were taken with other runs sharing the machine.

| case | result | sim time | wall time | figures |
|---|---|---|---|---|
| reset_each_domain | fail | 1.08 ms | 19 s | in-band loss on port 1: last abort 5.1 µs after the loss, other ports' longest wait 12.3 µs; 20 µs tx reset with no answer sent |
| rx_clock_faults | fail | 0.96 ms | 18 s | ports 1 and 2 at ±1.5% never lost; port 0 at +3%: last abort 13.7 µs; port 3 RXC stopped: last abort 1.6 µs; other ports' longest wait 13.0 µs |
| link_loss_causes | fail | 1.18 ms | 22 s | drift 27.3 µs, in-band down 6.1 µs, 100 Mb/s 9.4 µs from loss to last abort; RXC stop and PHY_INT_N found no write open; longest wait elsewhere 15.1 µs |
| four_links_down | fail | 0.91 ms | 18 s | PHY_INT_N on all ports: 14 acknowledged writes get no completion |
| abort_small_writes | fail | 0.90 ms | 14 s | in-band loss on port 0 with small writes backed up: 25 acknowledged writes get no completion |
| sync_retransmit_after_ack_loss | pass | 0.74 ms | 13 s | four SYNC frames resent after a lost ACK, each dropped as a duplicate |
| core_reset_sync | fail | time-out at 3 ms | 53 s | see below |
| sdram_reset_replay | pass | 0.92 ms | 17 s | walks, fences and a commit across a 2 µs LL reference stop, all 65 writes exact |
| ring_recovery | fail | 0.90 ms | 12 s | 20 µs bridge clock stop, no record was lost upstream |
| power_up_commands | fail | 0.60 ms | 11 s | 9 command words read while the core was held at power-up |

The failures are the card's, as far as the runs show:
- EV_PORT_LOST carries zero cause bits and a zero count of aborted writes
  (every loss case), where the specification gives both.
- Writes that a lost port had acknowledged but not yet placed get no
  completion at all, neither placed nor ST_ABORTED (four_links_down,
  abort_small_writes). The specification aborts every open write.
- A core reset makes the bridge send 880 zero words upstream, a second copy
  of the power-up events and four old acknowledgements. Register writes made
  100 µs after the release read back as zero, and no write is placed
  afterwards. A bridge reset replays the four old commit acknowledgements
  as well (ring_recovery got 9 acknowledgements for 5). Both look like the
  record and command FIFOs across the reset not being flushed from the side
  that stays up.
- The ring holds each record with its 32-bit words swapped in pairs, so no
  slot holds its record in the specified layout and the host cannot recover
  records from it.
- At power-up the bridge takes commands while the core is still held.

A frame whose first byte arrives in the first cycle after a receive-domain
release is received and placed when the sender was idle. When a frame was on
the wire at the release, the testbench cuts it and waits an inter-frame gap,
because merging the two frames gave an FCS error in an earlier run.

Each check was seen to fail on a planted fault in a copy: transport_rx taking
SYNC at any PSN (two completions per write), port_rx not holding the receive
domain while lost (frames committed in reset), port_tx and its answer FIFO
out of tx reset (answers sent in reset), the bridge out of bridge reset
(words moved in reset), and the SDRAM model expecting a new initialization at
a tx reset (ACTIVE before initialization). The checker failed on edited run
files: a final completion removed, an aborted write's bytes left whole, an
EV_PORT_UP removed, and the loss and stall bars lowered.

## PLL model and reference pauses during lock, commit da9004a

The EHXPLLL model took the reference period from its last pair of edges and
checked loss of reference only while locked. A pause during lock
acquisition that ended on the 32nd counted edge therefore became the
measured period, and the PFD range check stopped the run. A top-level run
at release 1.3 with two SDRAM resets 0 to 5 µs apart stopped so in about
one run in 300 ("u_clocks.u_pll_sdram: PFD at 0.066 MHz is outside 3.125 to
400 MHz" at 507.46 µs); that top-level case is not in the tree and was not
repeated for this record. The model now
restarts its count before lock on any interval that departs from the one
before by more than an eighth.

`tb/prim/run.sh` (Icarus 13 and Verilator 5.046) with four pause cases of
PLL LL's reference: stop, then 31 or 12 edges, then a second stop of 2 to
8 µs or of one missed edge.

| model | Icarus | Verilator |
|---|---|---|
| before the change (commit 476ae75) | fail, 5 errors: the PFD error, then no lock in all four cases | stops at 39.98 µs on "PFD at 0.163 MHz is outside 3.125 to 400 MHz" |
| restart only after a gap of more than three periods (a copy) | fail, 2 errors: the missed-edge case stops on "VCO at 333.333 MHz is outside 400 to 800 MHz" and never locks | not run |
| commit da9004a | pass, lock 1,260.0 ns after each return (the 32nd edge) | pass, the same |

`make top` with the model of commit da9004a: 59 of 59 cases passed in
5.7 min, so the restart changes no case whose reference pauses only while
the PLL is locked.
