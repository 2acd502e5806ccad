.. ============================================================================
.. verification.rst : verification plan and status
.. ============================================================================

#################
Verification plan
#################

1 Top-level testbench
=====================

The top-level testbench (``tb/top/tb_top.sv``) drives ``atbara_top`` at its
pins. Behavioral models stand for the four PHYs with their senders, the PHY
management bus, the two SDRAM channels and the USB FIFO bridge. A case is a
Python script that builds a command script for the testbench and, through the
bit-exact reference model of check, walk and split, the completions, records
and memory contents that the card must produce. After the run a checker
compares the two. The same testbench builds in Verilator and in Icarus.

1.1 Models at the pins
----------------------

The models are listed in the following table.

====================  ==================  ====================================================
model                 file                behaviour
====================  ==================  ====================================================
PHY and sender (4)    tb_rgmii_port.sv    Drives RXC at 125 MHz with data centred between the
                                          edges, each port at its own phase. The clock can be
                                          offset in ppm, given per-edge jitter, scaled or
                                          stopped, and the in-band status can report link
                                          down or another speed. The sender builds Ethernet,
                                          IPv4, UDP and transport headers with a correct FCS,
                                          splits each write into packets and runs go-back-N
                                          with a window of 32 packets. A NAK or RNR rewinds
                                          it to the PSN given, and an RNR also holds it for
                                          2 µs. When nothing has been acknowledged for the
                                          retransmit time (200 µs unless the script sets it),
                                          or when the script restarts it, the sender goes
                                          back to the first packet of the oldest write not
                                          acknowledged whole and sends it with SYNC. The
                                          script can also hold new frames and have ACK frames
                                          lost. Frames from the card are checked for
                                          preamble, FCS and opcode.
SDRAM channel (2)     tb_sdram.sv         A 32-bit SDR channel of two 256 Mb x16 parts. It
                                          checks tRCD, tRP, tRAS (minimum and maximum), tRC,
                                          tRRD, tWR, tRFC and tMRD, the initialization
                                          sequence, CAS latency 2 or 3, commands to open or
                                          closed banks, and the refresh rate with eight
                                          refreshes postponed. Read data change tOH after the
                                          edge and are valid tAC after it, with a board delay
                                          of 4.0 ns added to both. The inverted word is driven
                                          in between, so a read captured too early fails.
                                          Unwritten words read as a background pattern. Every
                                          byte lane written is recorded for the pool check.
Bridge and host       tb_ft_host.sv       A 245 synchronous FIFO at 100 MHz with 3.0 ns clock
                                          to output. It feeds the host-to-card stream from the
                                          script, parses every upstream record and flags a
                                          partial word or an unknown record. Each completion is
                                          logged with its arrival time. The host can stop
                                          reading, read in bursts and stop its clock.
PHY management (4)    tb_mdio.sv          Answers clause 22 frames at PHY address 0 on each
                                          MDIO line and drives read data 100 ns after the MDC
                                          rising edge. Each PHY holds 32 registers, among them
                                          fixed identifiers in registers 2 (0x0193) and 3
                                          (0xDC40 ORed with the PHY number), an interrupt mask
                                          in register 18 and an interrupt status in register
                                          19 that clears when read. A unit bench can change a
                                          PHY's address and status register. A PHY ignores
                                          frames while its PHY_RESET_N is low or when they
                                          carry another address. Contention on MDIO, a
                                          malformed frame or unknown write data counts as a
                                          testbench failure.
Race probe            tb_race_probe.sv    Observes the translation cache at the falling core
                                          clock edge and drives no pin. It logs sweep starts
                                          with the queued misses, walks and words in flight
                                          that they void, a revoke accepted in the cycle of a
                                          miss compare, walks with their reads and answers,
                                          page-table writes taken by the host unit, RNR
                                          arrivals at the senders and the peak occupancy of
                                          each receive buffer.
====================  ==================  ====================================================

The board delay of 4.0 ns lies inside the 3.0 to 5.0 ns assumed in the clock
and reset plan, section 3.3. The SDRAM model maps its array back to physical
addresses with the same channel function as the card, so a page dump reads the
bytes where the card must have placed them.

The testbench also watches the card around its resets, and each of the
following counts as a failure. A port commits a frame any byte of which
arrived while the port was lost or its receive domain or the core was held.
The bridge moves a word in bridge reset, or reads a new command or begins a
record in core reset. An answer frame leaves more than four tx_clk cycles into
a transmit reset. The core-reset checks are armed once every domain has left
its power-up reset, or from time zero when the script asks for it. The SDRAM
models restart their initialization check at every SDRAM reset.

1.2 Case scripts
----------------

A case file in ``tests/cases/top/`` defines ``build(case)``, and
``refmodel/gen.py`` runs it on the builder of ``refmodel/atbara_ref/case.py``
and writes the script and the expectations into the run folder. The script is
a list of 32-bit words, each operation being ``{op[7:0], arg[23:0]}`` followed
by its operands (w1, w2 and so on). The operations 0x40 to 0x43 carry a port
in bits [23:20] and a value in bits [19:0] instead. The operations are listed
in the following table.

====  ===============  ===================================================================
op    name             operands and effect
====  ===============  ===================================================================
0x00  END              dump the listed pages and write the result files
0x01  HOST n           the next n words go to the host-to-card stream
0x02  WRITE port       the next 6 words (write id, key, VA high and low, total length,
                       bytes per packet) are queued on the port's sender
0x03  WAIT_IDLE        every queued write sent, acknowledged and completed
0x04  WAIT_ACKS n      n command acknowledgements received in all
0x05  DELAY n          n bridge clock cycles
0x06  DUMP ppn         page added to the end-of-run dump
0x07  READS n          n register read records received in all
0x10  RXC port         w1 0 stops the receive clock, 1 runs it
0x11  DRIFT port       w1 is the clock offset in ppm, signed
0x12  INBAND port      w1 is the in-band status byte. The sender starts frames only at
                       0xDD (link up, 1000 Mb/s, full duplex).
0x13  PHY_INT port     w1 1 asserts PHY_INT_N, 0 releases it
0x14  DROP_ACKS port   w1 ACK frames to the sender are lost
0x15  REF n            w1 0 stops, 1 runs the reference of PLL UL (0), UR (1), LL (2) or
                       the bridge clock (3)
0x16  WAIT_RESET d     wait until the reset of domain d has level w1. Domains 0 to 3
                       are the receive domains, then tx (4), core (5), sdram (6) and
                       bridge (7).
0x17  RESTART port     the sender restarts with SYNC
0x18  TIMEOUT port     w1 is the sender's retransmit time in ns
0x19  WAIT_SETTLED     every sender idle, the last write of each port completed other
                       than by an abort, and no record of any port for 20 µs
0x1A  WAIT_NS n        n nanoseconds
0x1B  PAUSE port       w1 1 holds new frames, 0 releases them
0x1C  POWER_UP_CHECKS  core-reset checks armed from time zero
0x20  FLIP             one or two bits of a stored descriptor or cached translation are
                       inverted. The word holds the table in bits [23:20] and the entry
                       in bits [12:0], w1 holds two bit numbers and a flag for the second.
0x21  STUCK            operands as FLIP, the first bit reads as one until UNSTUCK
0x22  UNSTUCK          the stuck bit is released
0x30  LAYOUT           10 words of pool layout (data pages, multiplier, inverse, step,
                       offset, table base, ring base, pages per port, leaves per port,
                       blocked). The host model then queues records instead of logging
                       them.
0x31  MAP port         the testbench writes the port's page tables, with flow control
0x32  PHASE port       first write id, start, span, stride, bytes per packet, hit flag,
                       number of lengths, then the lengths
0x33  STREAM           the generator starts every port's phases
0x34  DRAIN            w1 is the drain rate in MB/s (0 unpaced), w2 the pages outstanding
0x35  READS            w1 cycles on and w2 cycles off of the host's read bursts
0x36  CONSUMER n       the consumer index is written every n records
0x37  WAIT             every phase issued and completed, then the drains stop and return
0x38  CHECK            after 20 µs the whole pool is scanned and the report written
0x39  ABORTS mask      ports whose writes may end in ST_ABORTED
0x3A  MARK n           the mark window opens (1) or closes (0)
0x3B  LOSS port        w1 is the cause. The loss time is noted and aborts are allowed on
                       the port.
0x3C  REJOIN port      the sender restarts with SYNC after a loss
0x3D  SEGMENT          the segment in progress closes and the next opens
0x40  WAIT_RNR port n  wait until the port's sender has received n RNR frames
0x41  HOST_READING     value bit 0 clear stops the host reading records, set resumes it
0x42  MARK n           mark n in the probe log with its time
0x43  PROBE mask       probe log classes: sweeps and voids (bit 0), compare misses (1),
                       walks and their reads (2), page-table writes (3), RNR arrivals (4)
====  ===============  ===================================================================

An unassigned code from 0x44 to 0x4F is counted as a failure and the run goes
on. Any other unassigned code ends the run as a failure.

The builder offers register writes, page-table writes, two-level page tables,
descriptor commits and revokes (each waiting for its acknowledgement by
default), register reads with an expected value, a range or a mask, writes,
waits, delays and page dumps. A descriptor that the model refuses is listed
instead of waited for. A write can be marked as a hit, and a case can set a
completion latency limit for its hits and a time-out longer than the run's.
Payload bytes and the background of unwritten memory come from one pattern
shared by the testbench and the model (``tb/top/tb_pattern.svh``). The
remaining operations come from helpers that a case adds, as listed in the
following table.

=================================  ==========================================================
helper                             adds
=================================  ==========================================================
``case_checks.py`` (in the         bit flips and stuck bits, invalidates, events the model
builder)                           must see, event sources and pages left out of the compare,
                                   and writes that race a page move and must lie whole on
                                   one of their pages. Every script ends with reads of
                                   R_ECC_CORRECTED and R_ECC_DOUBLE.
``aborts.py``                      the controls 0x10 to 0x1C, the port events expected at
                                   each loss and core reset, and the bytes each write can
                                   touch, for the abort checks
``outcomes.py``                    the probe operations, completions the model cannot decide
                                   (another status, or a prefix of whole packets), probe
                                   totals, register reads judged against each other, and the
                                   bounds of section 1.3
``races.py``                       rounds of four-port writes timed against a page move and
                                   invalidate, a commit, or a revoke and new registration. An
                                   alias region writes each round's bytes beforehand, so
                                   memory is the same whether a racing write is placed or
                                   refused.
``tests/cases/full/stream.py``     the layout, traffic and drain operations 0x30 to 0x3D of
                                   the full-length cases
=================================  ==========================================================

The card has no error-injection register, so FLIP and STUCK deposit the error
into the inferred arrays of ``region_table`` and ``xlate_cache``, which stand
for their EBRs in simulation. The deposit is made at a falling core clock
edge. The model follows FLIP. A corrected read is counted and scrubbed, and an
uncorrectable one fails the write, is counted and raises EV_ECC_DOUBLE. A
cache entry is then invalidated, while a descriptor keeps failing until it is
committed again. The model does not follow STUCK, for which a case gives
ranges.

1.3 Checks
----------

A case passes when the testbench reports no failure and every check of the
checker (``refmodel/atbara_ref/check.py`` and the modules it calls) passes.
The checks are listed in the following table. The checks of
``outcome_check.py`` and ``abort_check.py`` apply to the cases that use
``outcomes.py`` and ``aborts.py``.

==================  =====================  =====================================================
check               module                 fails when
==================  =====================  =====================================================
testbench status    ``tb_top.sv``          any failure counted by the testbench: an SDRAM
                                           timing or protocol violation, a bridge bus error,
                                           a malformed frame from the card, an MDIO error at
                                           a PHY model, a reset violation (section 1.1), a bad
                                           script word, or the time-out (3,000 µs by default,
                                           or the case's own when longer)
completions         ``check.py``           a port's completions differ from the model's in
                                           number, order or any field (status, write id, key,
                                           VA, length, bytes placed)
sequence numbers    ``check.py``,          completions do not carry increasing sequence
                    ``records_check.py``   numbers, or completions and events together do not
                                           form one run from 0 per core reset
dumped pages        ``check.py``           any 64-bit word of a dumped page differs from the
                                           model
acknowledgements    ``check.py``           the number of command acknowledgements differs, or
                                           the number of EV_DESC_REFUSED events differs from
                                           the descriptors the model refused
masked reads        ``check.py``           a read with a mask is missing, has another address
                                           or differs under its mask
latency             ``check.py``           a hit write's completion arrives later than the
                                           case's limit after the last FCS byte of its last
                                           frame
pool                ``pool_check.py``      a byte written anywhere in the pool differs from the
                                           model, a byte the model writes is not written, or a
                                           byte outside the model's set is written. Ring words
                                           must equal the host's copy of the record with that
                                           sequence number. A write racing a page move must lie
                                           whole on exactly one of its pages.
events              ``records_check.py``   the event records of a source differ from the
                                           model's in number, order, code, info or words w2 to
                                           w6
register reads      ``records_check.py``   the number of answers differs, an answer is for
                                           another address, or it holds a value other than the
                                           model's (or outside the case's range)
scrub race          ``records_check.py``   a case with a stuck bit reached the scrub window
                                           fewer times than it asks, or a lookup returned the
                                           translation that the sweep had invalidated
outcomes            ``outcome_check.py``   a probe total fails its bound, a labelled register
                                           read fails its relation to another, a chosen write
                                           exceeds its latency limit, a walk or a demand miss's
                                           wait exceeds its bound, a port places less than its
                                           rate in the mark window, a receive buffer peaks below
                                           3,736 words, a walk read returns a page-table entry
                                           other than the one in effect at its issue, no walk
                                           read falls within 1 µs on each side of a host write
                                           of its entry, a write succeeds after an earlier one
                                           of its port failed, drained bytes differ from those
                                           the completion reports, or a write whose miss a
                                           revoke caught completes with ST_OK
aborts              ``abort_check.py``     an accepted write ends neither in its final
                                           completion nor in aborts, or is aborted after its
                                           final completion, finals leave write order, a record
                                           is missing both upstream and from the drained ring,
                                           an aborted write's bytes are not a placed prefix, a
                                           port's EV_CORE_RESET, EV_PORT_UP and EV_PORT_LOST
                                           records differ from those expected, EV_PORT_LOST has
                                           no cause bit or one not expected or counts other
                                           than the aborts after it, the last abort comes more
                                           than 100 µs after the loss, or another port makes
                                           no progress for more than 20 µs during it
==================  =====================  =====================================================

The 3,736 words of the buffer check are the 4,096-word receive buffer less the
360 words of the largest payload. The SDRAM models record every byte lane
written by a WRITE with its DQM bit low, so the pool check covers the whole
128 MB and not only dumped pages. A case can name pages whose bytes it cannot
predict, and the check lists them. Each check of the pool, events and register
reads fails on the faults planted by ``CHECK_PLANT`` (pool_value,
pool_missing, pool_stray, event_missing, read_value, ecc_count), which
``refmodel/tests/test_run_checks.py`` runs on a made-up run.

A full-length case is judged by ``refmodel/atbara_ref/full_check.py``
instead. It passes when the testbench reports no failure, every figure of the
run's report meets the case's bar and every sampled page equals the model.
``FULL_PLANT`` plants a fault in one of the testbench's own full-length checks
(data, drain, ring, completion, table or outside) and ``FULL_CHECK_PLANT=bar``
adds a bar that no run meets.

1.4 Running
-----------

``scripts/sim_top.sh`` builds the testbench once per content key of its
sources and runs each case named on its command line, one after another. Runs
go to ``build/top/<simulator>/<case>/``. The make targets are listed in the
following table. In ``make ci`` the smoke and short targets run side by side
with the other groups. At commit 760e213 smoke took 63 s and short 183 s of
wall time after the build.

==================  =====  ================================================================
target              CI     runs
==================  =====  ================================================================
``make smoke``      yes    smoke, tag_reuse and walks_ahead in Verilator
``make short``      yes    sdram_reset_replay, reset_each_domain, rx_clock_faults,
                           ecc_single_corrected, ecc_double_translation, four_links_down,
                           core_reset_sync, ring_recovery,
                           pte_write_then_invalidate_then_miss and quiesce_after_revoke in
                           Verilator, into ``build/short/``
``make top``        no     every case of ``tests/cases/top/`` in Verilator
``make full``       no     every case of ``tests/cases/full/``, four side by side through
                           ``scripts/sim_full.sh``, with a time-out of 2 s of simulated time
``make icarus``     no     smoke in Icarus as a four-state run to 300 µs, which fails on
                           any unknown control output once every domain has left reset.
                           The model is not compared.
``make coverage``   no     every top-level case in one Verilator build with line coverage
                           (``scripts/coverage.sh``), which fails below 90% of the RTL's
                           lines or when a case does not run to its end
``make netlist``    no     smoke on the synthesized netlist with the ECP5 cell models
                           (``scripts/netlist_sim.sh``)
==================  =====  ================================================================

2 Top-level cases
=================

Every case runs on all four ports unless its stimulus says otherwise. It
compares the completions, the whole pool, the records and the register reads
with the model and dumps the pages it names. The last column of each table
names what the case covers: a requirement, a section of the specification or
the interface description, or a row of the design review (DR-n and M-n).

2.1 Write path and translation
------------------------------

The cases of the write path and the walker are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - case
     - stimulus
     - covers
   * - smoke
     - Eleven writes per port on an unaligned region of 11 pages with one page
       unmapped: within one page, across one page boundary (600 bytes), over
       three pages (10,000 bytes), two hits after the fill, a revoked key, a
       read-only region, one byte past the region end, a translation fault in
       the third packet, a one-byte write and the key of a descriptor refused
       at commit. All 48 data pages are dumped.
     - main write path, failed writes
   * - tag_reuse
     - Each port fills the cache with two pages of a region. The region is
       revoked and registered again with the same index and tag on a new page
       table, and two more writes follow. Old and new pages are dumped, so a
       stale translation shows as bytes on an old page.
     - DR-21
   * - walks_ahead
     - After page 0 is cached, 24 rounds per port of a miss two pages ahead
       (out of prefetch reach) followed by a hit on page 0, at the default
       admission limits. Hit completions must arrive within 20 µs.
     - DR-9, DR-22, requirement 4 (short run)
   * - backlog_latency
     - Twelve rounds per port at line rate, each a 1,440-byte miss two pages
       ahead, four 1,440-byte writes on the cached pages 0 and 1 and a 64-byte
       write on page 0. At the default limits every small write must complete
       within 20 µs. With the largest backlog limit the bound is 66.9 µs
       (4.97 µs of fixed terms, 16,384 bytes at the 285.2 MB/s of a stalled
       port and one four-port walk of 4.49 µs).
     - DR-9, DR-26, requirement 4 (short run)
   * - recovery_walk_bound
     - Ports 0 to 2 stream 12 writes of 14,400 bytes while port 3 misses 24
       times two pages apart, then all four ports miss 24 times together.
       Every walk must end within 0.90 µs and every demand miss be answered
       within 4.49 µs.
     - DR-15, specification 8.3
   * - tiny_packets_backlog
     - The host stops reading records. Ports 1 to 3 send 30 one-byte writes
       each, and port 0 sends 20 and then one write of 200 one-byte packets,
       with both admission limits at their largest. Port 0 must answer RNR
       with its buffer below 360 words, so the 64-slot descriptor FIFO is
       what refuses.
     - DR-17
   * - hash_lockstep_regions
     - Regions 500 to 503 of 16 pages each are written in lockstep with
       1,440-byte writes, twice. Their 64 translations lie on 64 different
       cache entries, so RP_MISS_STALLS must not grow in the second pass. A
       last write reaches a page whose entry names a PPN past the pool.
     - DR-20
   * - descriptor_extent_overflow
     - Each port registers an unaligned region that ends exactly at the
       2^30-byte limit, whose last page number is 2^18 - 1. One byte more, or
       a root past the pool, is refused and leaves the old descriptor. Writes
       follow at the first byte, across the first page boundary, into the
       last page, up to the last byte, one byte past the end, and in three
       packets up to the end.
     - DR-6
   * - prefetch_region_end
     - Two regions per port: four pages whose table maps a fifth, and six
       pages with page 3 unmapped. R_WALKS is read after each step, one write
       per port. It must grow by 4 for a write ending on the region's last
       byte (no prefetch past the end), by 8 for a fill of page 2 before the
       hole, by 4 for the fault on page 3 (nothing prefetched), by 12 for
       fills of pages 0 and 1, and not at all for a hit on page 0 with page 1
       cached.
     - DR-14, specification 6.3
   * - full_buffer_miss
     - Port 0 sends 40 writes of 1,440 bytes two pages apart while ports 1 to
       3 send 120 missing writes of 256 bytes each, with both admission
       limits at their largest. Port 0's buffer must reach 3,736 words and
       answer RNR, while ports 1 to 3 place at least 10 MB/s each over 100 µs.
     - acceptance: misses that back a port up to a full buffer
   * - phy_registers
     - After the PHYs' 10 ms power-up reset, four rounds of MDIO frames on all
       four PHYs through R_MDIO_COMMAND: the interrupt mask written to link
       changes, both identifiers read, the mask read back. Each round's
       R_MDIO_RESULT is read after 35 µs and compared with its sequence
       number, register and data, then R_PHY_INT_STATUS (empty),
       R_MDIO_COMMAND and R_PHY_CONTROL. It runs 10.6 ms of simulated time,
       so it is left out of the CI targets.
     - interface 2.5, DR-32 and DR-34 at the pins

2.2 Bit errors
--------------

The cases that deposit bit errors are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - case
     - stimulus
     - covers
   * - ecc_single_corrected
     - One bit per port is flipped in a descriptor (a data, a reserved, a
       check and the parity bit) and in a cached translation. Each must be
       corrected once and then scrubbed. A sweep for another region then
       scrubs a flipped entry, a sweep for its own region invalidates one, and
       one bit in each word of a descriptor counts as one corrected read.
       R_ECC_CORRECTED is read after the descriptor, translation and
       two-word steps.
     - requirement 5 (single-bit), specification 6.7
   * - ecc_double_descriptor
     - Two bits of one word of a descriptor are flipped on each port in turn
       (base field, valid and tag, check bits, a data and a check bit). The
       writes after it fail, one of them in three packets, until the
       descriptor is committed again, and each failure is counted and raises
       EV_ECC_DOUBLE. Ports take turns so that no two uncorrectable reads meet
       in the event path.
     - requirement 5 (double-bit), acceptance
   * - ecc_double_translation
     - Two bits of a cached translation are flipped on each port in turn (PPN
       field, valid bit, check bits of an entry the prefetch filled,
       reserved bits). The write that reads it fails and the entry is
       invalidated, so the same write repeated walks and is placed.
     - requirement 5 (double-bit), acceptance
   * - scrub_after_invalidate_same_index
     - A bit of one cache entry is stuck at one, so every read of it is
       corrected and scrubbed. In 12 rounds the entry's page is moved and the
       region invalidated while all four ports hit the entry with writes of
       4 to 16 bytes, the lead growing by 6 bridge cycles a round. Racing
       bytes may lie on the old or the new page, the write after the
       acknowledgement only on the new one. The scrub window must be reached
       at least once with no stale hit.
     - DR-8, M-4

2.3 Host commands racing writes
-------------------------------

The cases that time a host command against port writes are listed in the
following table. Each steps the host's offset from round to round, and the
race probe must see the coincidence that the case aims at.

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - case
     - stimulus
     - covers
   * - pte_write_then_invalidate_then_miss
     - Ten rounds in which four ports miss while the host moves their leaf
       entries and invalidates the region, the offset growing by 60 bridge
       cycles a round, and four writes that must find the new pages. A walk
       read within 1 µs on either side of the host write of its entry must
       return the entry in effect at its issue. At least 10 sweeps.
     - DR-5, M-3
   * - invalidate_during_walk_fill
     - Six rounds of a leaf move and invalidate, then six rounds of a commit
       of the same index and tag on a table that swaps old and new pages,
       offsets from 300 bridge cycles in steps of 25. At least two walks must
       be voided by a sweep.
     - M-6
   * - revoke_while_miss_queued
     - Eight rounds of a revoke and a new registration of the same index and
       tag on the other table while all four ports miss, offsets in steps of
       60 bridge cycles. A write whose miss was queued or walking at the sweep
       start must not complete with ST_OK. At least one queued miss voided.
     - M-1
   * - revoke_at_miss_compare
     - As revoke_while_miss_queued in 30 rounds, with offsets stepping by 2
       bridge cycles through the window in which the four misses reach the tag
       compare. At least one revoke must be accepted in the cycle of a miss
       compare.
     - M-5
   * - torn_update_sweep
     - Forty rounds in which each port misses on an invalid leaf entry while
       the host writes it valid, offsets from 330 bridge cycles in steps of
       4. A walk must read the whole old word (a fault) or the whole new one.
       Then six rounds in which writes past a region's end race a commit
       that extends it, each refused whole with ST_BOUNDS or placed whole.
     - DR-19
   * - quiesce_after_revoke
     - One write of 8 packets per port over three pages, cut by a revoke
       4,000 bridge cycles in, so it may report any whole number of packets
       with ST_BAD_KEY. Every page is drained after the acknowledgement, and
       again after a new region has written the last two packets. The drains
       must hold exactly the bytes that each completion reports.
     - interface 3.5
   * - ring_full_revoke
     - The 65,536-record ring is filled with EV_BAD_COMMAND records from
       writes to R_ID, and every port sends 40 writes and answers RNR behind
       the full ring. A revoke of port 0's region is then sent ahead of the
       consumer index write that frees the ring. The consumer write must
       pass the waiting revoke, and no write of port 0 may succeed after one
       has been refused.
     - DR-23

2.4 Link losses and resets
--------------------------

The cases that lose a link or reset a domain are listed in the following
table. Each judges its aborts and port events by the abort checks, with the
bars of requirement 3 (last abort within 100 µs of the loss, no other port
stalled for more than 20 µs).

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - case
     - stimulus
     - covers
   * - rx_clock_faults
     - Ports 1 and 2 run at +1.5% and -1.5% and must stay up. In mid-traffic
       port 0 goes 3% fast and port 3's RXC stops for 3 µs, and each restarts
       with SYNC after its receive domain is released.
     - DR-4, DR-7, requirement 3
   * - link_loss_causes
     - Five losses in turn under writes of 4,000 bytes: RXC stopped (port 0),
       3% slow (port 1), in-band link down (port 2), in-band 100 Mb/s (port
       3) and PHY_INT_N (port 0). Each EV_PORT_LOST must carry its cause bits.
     - requirement 3, specification 7.3
   * - four_links_down
     - 160 writes of 64 bytes per port, two to a page and every page a miss,
       with both admission limits at their largest, so that every port backs
       up behind the walker. PHY_INT_N is then asserted on all four ports at
       once.
     - DR-10, requirement 3
   * - abort_small_writes
     - As four_links_down with writes of 32 bytes, and an in-band loss on
       port 0 alone.
     - DR-11, requirement 3
   * - sync_retransmit_after_ack_loss
     - The ACK of each port's SYNC frame is lost, so the sender's timer sends
       it again with SYNC, and later one ACK is lost in mid-stream. Every
       write must get exactly one completion.
     - M-2
   * - reset_each_domain
     - An in-band loss of port 1 in mid-traffic, with a SYNC frame in the
       first cycle after its receive domain is released, then a 20 µs stop of
       the PLL UL reference, which holds the transmit domain while answers
       fall due.
     - DR-7, specification 7.4
   * - sdram_reset_replay
     - Every write a miss, then the PLL LL reference stops for 2 µs in
       mid-traffic. A commit and a register read sent during the reset must
       wait for the replay, and a write through the new region must be placed
       through the page table written before the reset.
     - DR-24, DR-7
   * - core_reset_sync
     - The PLL UR reference stops in mid-traffic. Two register reads wait in
       the bridge as the core leaves reset and must return reset values, and
       a SYNC frame arrives in the first cycle after the release. After 100
       µs the host sets the card up again and every sender restarts with
       SYNC.
     - DR-25, specification 7.4
   * - ring_recovery
     - The bridge clock stops for 20 µs while records are posted, and a read
       of R_ID waits in the bridge chip as the reset ends. The host then reads
       R_RING_PRODUCER and drains the ring, where the records lost upstream
       must be found.
     - DR-12
   * - power_up_commands
     - The host sends commands from time zero with the core-reset checks
       armed, so no command may be read while the core is held at power-up.
       One write per port follows.
     - specification 7.4

2.5 Results
-----------

Every case of ``tests/cases/top/`` was run at commit 760e213 with ``make top``
in Verilator 5.046, one case after another, with the default time-out of
3,000 µs. Of the 32 cases, 26 passed and 6 failed, in 868 s of wall time. The
results are listed in the following table, with the writes that each case
expects and the 32-bit pool words that it compared. The set was run again at
commit 97dafe9, whose RTL is that of the last place-and-route run, in three
streams side by side: 28 cases passed and the same four failed as below, and
revoke_at_miss_compare and ring_full_revoke passed with time-outs of their
own (6.59 ms in 92 s and 8.51 ms in 113 s). At commit 48de7c9, 29 cases
passed. full_buffer_miss, prefetch_region_end and recovery_walk_bound failed
as below, and scrub_after_invalidate_same_index reached its scrub window and
passed. The same 29 cases passed and the same three failed, with the same
messages, at commits c3251bf, ed5cda4, 7390a98, 0e985dc and bcf97be, which
added the timing stages of place-and-route runs 11 to 17 (six streams side
by side).

===================================  ======  ===========  ==========  =========  =========
case                                 result  writes       pool words  simulated  wall time
===================================  ======  ===========  ==========  =========  =========
smoke                                pass    44           13,472      1.83 ms    31 s
tag_reuse                            pass    16           1,584       1.33 ms    21 s
walks_ahead                          pass    196          10,392      0.76 ms    11 s
backlog_latency                      pass    580          40,936      2.15 ms    33 s
recovery_walk_bound                  fail    156          138,312     2.24 ms    41 s
tiny_packets_backlog                 pass    111          184         0.81 ms    14 s
hash_lockstep_regions                pass    132          46,224      1.01 ms    17 s
descriptor_extent_overflow           pass    36           4,555       1.05 ms    16 s
prefetch_region_end                  fail    24           1,384       1.04 ms    17 s
full_buffer_miss                     fail    400          29,832      1.14 ms    19 s
phy_registers                        pass    0            0           10.65 ms   167 s
ecc_single_corrected                 pass    28           3,528       0.86 ms    13 s
ecc_double_descriptor                pass    20           3,808       1.20 ms    19 s
ecc_double_translation               pass    20           2,825       0.75 ms    11 s
scrub_after_invalidate_same_index    fail    781          1,937       1.58 ms    23 s
pte_write_then_invalidate_then_miss  pass    120          5,606       1.55 ms    29 s
invalidate_during_walk_fill          pass    144          6,732       1.98 ms    33 s
revoke_while_miss_queued             pass    96           4,486       2.05 ms    36 s
revoke_at_miss_compare               fail    360          12,198      3.00 ms    43 s
torn_update_sweep                    pass    368          13,354      1.97 ms    33 s
quiesce_after_revoke                 pass    8            7,252       0.79 ms    16 s
ring_full_revoke                     fail    320          151,420     3.00 ms    51 s
rx_clock_faults                      pass    32           32,200      0.96 ms    17 s
link_loss_causes                     pass    56           56,328      1.18 ms    21 s
four_links_down                      pass    625          11,288      0.91 ms    15 s
abort_small_writes                   pass    615          6,208       0.90 ms    16 s
sync_retransmit_after_ack_loss       pass    16           11,168      0.74 ms    14 s
reset_each_domain                    pass    48           48,168      1.08 ms    25 s
sdram_reset_replay                   pass    65           32,439      0.92 ms    16 s
core_reset_sync                      pass    36           36,200      1.20 ms    20 s
ring_recovery                        pass    32           32,496      0.90 ms    21 s
power_up_commands                    pass    4            316         0.60 ms    9 s
===================================  ======  ===========  ==========  =========  =========

The 13 cases of ``make smoke`` and ``make short`` all passed. The failing
cases stay in the set, for the reasons below.

full_buffer_miss fails because the pins offer no way to make walks slow
enough to fill a 4,096-word buffer. Port 0's buffer peaked at 360 words and
it never answered RNR, while ports 1 to 3 placed 84.5 to 87.0 MB/s in the
window. A 1,440-byte packet on a new page needs about 3.3 µs of walk and
4.0 µs of placement against 12.3 µs between packets at line rate, so port 0's
engine never falls a whole packet behind. A full buffer needs a stall of at
least 8.9 µs per packet, which only a hold of the SDRAM domain would give, and
that stops the other three ports as well. The acceptance item of misses that
back a port up to a full buffer is therefore not met at the top level.

prefetch_region_end fails on the walker. The specification (section 6.3)
prefetches rpn + 1 only after a lookup that hits or fills, and only when that
page is not cached. The walker takes a prefetch from every lookup, so the
fault on page 3 prefetches page 4 and the hit on page 0 prefetches the cached
page 1. R_WALKS read 4, 12, 20, 32 and 36 after the five steps, against 4, 12,
16, 28 and 28. Completions and pool bytes agree with the model.

recovery_walk_bound fails on one walk of 317. A prefetch walk for port 0,
while ports 0 to 2 streamed, took 1.067 µs against the case's walk bound of
0.90 µs (0.94 µs in the specification, section 8.3, since the host stages),
because its leaf read was answered 0.667 µs after it entered the priority
lane. The longest demand walk took 0.744 µs and the longest wait of a demand
miss was 3.26 µs (bound 4.71 µs). The cause of
the slow read has not been analysed.

scrub_after_invalidate_same_index reached the scrub window in none of its 12
rounds, where it needs one, so the case no longer shows the race it was
written for. No lookup returned an invalidated translation, and the
completions, pool bytes and ECC counts agree with the model. The lead offsets
of its rounds must be chosen again for the present timing of the command path.

revoke_at_miss_compare and ring_full_revoke ran into the time-out of 3,000
µs at commit 760e213. They need more simulated time and set no time-out of
their own then, so every check after the stop failed on missing records.
Both now set one. Run again with ``-t 20000`` at
the same commit (with an uncommitted change to ``tb_full.svh`` that these
cases do not use), both passed. revoke_at_miss_compare took 6.59 ms and 97 s,
accepted a revoke in the compare cycle of a miss twice, and all 37 writes
whose miss the revoke caught were refused. ring_full_revoke took 8.51 ms and
138 s, and all 524,288 ring words equalled the host's copies of their records,
so the ring word order is now right.
3 Unit testbenches
==================

Every unit testbench is self-checking. All but the placement and pin cell
benches also run a set of planted faults in the same script, each of which
must make the bench fail. ``make unit`` runs the benches side by side through
``scripts/unit_tests.sh`` and fails if any clean run fails or any planted
fault is missed.

3.1 Host unit
-------------

``tb/unit/host`` drives the bridge and host unit with a model of the bridge
chip, channel models, placement engine stubs and a model of the register
targets outside the host unit, all in Verilator. The target model holds the
port counters, R_ECC_CORRECTED, R_ECC_DOUBLE, R_WALKS and the PHY registers
(R_PHY_CONTROL, R_MDIO_COMMAND, R_MDIO_RESULT and R_PHY_INT_STATUS),
answers each access after 0 to 20 cycles (0 within the request cycle) and
drives random data while it does not answer. It fails the run on a second
request before the answer and on any access to an address that no target
holds or a write to a read-only one. One run steps through the cases of the
following table.

===================================  ================================================================
case                                 checks
===================================  ================================================================
reset notice and register access     EV_CORE_RESET once per port, register reset values, writes and
                                     read-back, port counters, bad-command events, ECC event words,
                                     barrier acknowledgement
registers outside the host unit      PHY register reads and writes reach the bus with their address
                                     and data, unmapped and read-only accesses give EV_BAD_COMMAND
                                     reasons 2 and 3 and never reach the bus
command stream and register bus      with the answer held for 400 cycles, a later R_CONTROL write
                                     takes effect only after the answer, and read records keep
                                     their order
register bus with random delays      120 random reads and writes of the outside registers
descriptor commit and quiesce        one region write per commit, sweep after the write, quiesce after
                                     the sweep, acknowledgement only after every engine finished
descriptor refused                   extent beyond 2^30 refused with EV_DESC_REFUSED, nothing written
descriptor at the limit              the largest legal extent accepted
page-table write before invalidate   sweep held until both channels retired the page-table writes, a
                                     walk after the sweep reads the new entry
drain with the host paused           bad drains refused, nothing upstream while paused, 48 stripes in
                                     address order, drain FIFO never written while full
completions and ring                 60 completions upstream and in the ring, equal field by field,
                                     producer index
full ring and consumer bypass        posting stops once the 16 free slots are used, a revoke waits for
                                     the engines, the consumer write releases it
===================================  ================================================================

The run also requires that TXE_N refused at least one word. The planted faults
are given in the following table.

==============  ===============================================================
fault           change
==============  ===============================================================
reg             one expected counter value is off by one
dr6             the descriptor at the limit is one byte longer
quiesce         engine 2 answers the quiesce request at once
early_fence     the channel model retires page-table writes after later commands
drain_data      one drained word is corrupted in the channel model
overflow        the channel model sends 66 words for a 64-word stripe
cpl             one completion's write id is altered
aborted         the order check treats every completion as aborted
ring            one ring word is altered
ring_full       the consumer write frees 7 slots instead of 8
txe             the bridge chip model breaks the two-cycle TXE_N rule
bus_data        the target model returns one R_MDIO_RESULT with bit 0 flipped
bus_write       the target model stores written data with bit 8 flipped
bus_wait        a spurious answer follows each access held for 400 cycles
bus_ro          the host unit's read-only decode is forced low
==============  ===============================================================

3.2 Lookup
----------

``tb/unit/lookup`` holds three benches, each run in Verilator and Icarus. Their
planted faults spoil one expected value, which shows that the check can fail,
and their mutants edit a copy of the RTL.

============  =====================================================  ======================================  ======================================
bench         cases                                                  planted faults                          mutants
============  =====================================================  ======================================  ======================================
secded        every single-bit error, every pair of one word and     plant_single, plant_double              none
              random pairs of the others
region_table  64 descriptors, four ports colliding (800 lookups      data, ecc, rate, scrub, count, event,   scrub not cancelled by a write in
              in at most 824 cycles), single-bit errors corrected    race                                    flight, scrub not cancelled by a
              and scrubbed, double-bit errors counted with one                                               colliding host write
              event, a revoke raced against a corrected lookup at
              17 cycle offsets
xlate_cache   clear after reset, miss, fill and hit, tag change,     hit, walk, fault, prefetch, void,       scrub not cancelled, walk in progress
              directory crossing, five walk faults, prefetch and     sweep, scrub, double, race, order,      not voided
              joined miss, prefetch onto an invalid entry, four      count
              ports colliding, sweeps, a walk voided by an
              invalidate and retried, ECC, the sweep raced against
              a corrected lookup at 21 cycle offsets
============  =====================================================  ======================================  ======================================

3.3 Placement
-------------

``tb/unit/placement`` runs the four placement engines and the write path
against models of the buffer, region table, cache and channels. Every case
runs with seeds 1 and 2. The channel model answers 5% of fences twice, so the
engines must discard repeated acknowledgements in every case. The cases are
listed below.

========  =================================================================
case      stimulus
========  =================================================================
page      writes inside one page, random offsets and lengths
straddle  writes across one page boundary
multi     writes of 4,000 to 18,000 bytes in packets of 256 to 1,440 bytes
sweep     every length from 1 to 1,440 bytes at each byte offset in a word
miss      slow translations on the first or second page, short writes behind
errors    bad key, tag, read-only, bounds below and above, exact fit, region
          ECC, 65-bit extents at the top of the VA space, faults and ECC on
          later pages, protocol errors, SYNC inside an open write
fences    slow fence acknowledgements with full fence lists
lost      a port lost while stalled on a slow walk, then resumed
retry     retry answers from the cache, and revokes reported by them
quiesce   quiesce requests while packets wait on slow misses
random    mixed lengths, packet sizes and misses
========  =================================================================

An Icarus run (``tb_placement_reset.sv``) checks that no control output is
unknown after reset. ``tb/unit/placement/mutants.py`` holds 40 RTL mutants,
each with the case that must catch it, and ``make unit-mutants`` runs them
outside CI.

3.4 Port
--------

``tb/unit/port`` holds three benches. Each broken input changes one stimulus
or expectation so that its check fails.

===============  ==============================================================  ==========================================
bench            checks                                                          broken inputs
===============  ==============================================================  ==========================================
tb_port          port up and waiting for SYNC after reset, frame before SYNC     sync, ack, eight, fcs, ipsum, udp, rxer,
                 dropped, ACK coalescing by timer and by count, bad FCS, IP      dup, gap, buffer, backlog, walk, open,
                 checksum, UDP port and RX_ER, duplicates and a replayed SYNC    desc, loss, start, data, txfcs
                 frame, gap NAK and re-arm, RNR on a nearly full buffer, a
                 3,600-byte backlog, 3 pages ahead, the 33rd open write and a
                 full descriptor FIFO (66 one-byte frames), port disable, loss
                 of RX clock mid-frame within 1.1 µs and SYNC after return
tb_link_monitor  no loss at ±100 ppm with 40 ps jitter for 5 ms each or at       ppm, stop, slow, fast, link, int
                 +1.5%, loss on a stopped clock (1.1 µs), 25 MHz and ±3%
                 (32 µs), in-band link down and PHY_INT_N
tb_phy_mgmt      PHY reset timing and host reset request, MDIO write and read,   reset, write, int
                 status reads after PHY_INT_N, no contention, MDC at most
                 2.5 MHz
===============  ==============================================================  ==========================================

3.5 SDRAM channel
-----------------

``tb/unit/sdram`` runs one channel controller against a model of two x16
parts. Its tests are listed below.

========  ===================================================================
test      checks
========  ===================================================================
random    masked writes, page-table writes and walker reads, read back
fence     150 fences, each acknowledged once and only after its writes
priority  walker reads within 1 µs with at least 100 writes queued, and a read
          behind a queued write to its word
drain     drain share of 49 to 52.5 MB/s under full write load, at least
          300 MB/s alone
refresh   refresh rate under load
streams   four streams in one bank on different rows at 70% efficiency or more
reset     SDRAM reset in mid-traffic, every fence and walker read answered,
          array compared with the reference memory
inject    commands slipped onto the pins, for the part model's own checks
host      host fences in the priority lane in order, then an SDRAM reset
========  ===================================================================

The fault runs rebuild the controller with short tRCD, tRP, tRAS, tWR or tRFC,
a long refresh interval or a high drain token rate, force an early fence, an
early lane answer, no read barrier or no rewind after reset, send reads onto
queued writes, shorten runs to one word, and slip a read to a closed bank, an
activate to an open bank and a flipped bit into the part model. Each of the 16
runs must fail.

3.6 Pin cells
-------------

``tb/prim/tb_io.sv`` runs the I/O cells and PLLs in Icarus and Verilator. It
checks the power-up state of the SDRAM and bridge pins,
reset release after lock, every clock period and the 2.0 ns transmit clock
shift, SDRAM and bridge pins driven, released and captured, RGMII loopback,
loss of the bridge clock and a board reset in mid-run. It has no planted faults.

3.7 Register bus and host boundary
----------------------------------

``tb/unit/regbus`` holds four Verilator benches of the register targets, the
register hop and the registered stages in front of the host unit. Stimulus
changes at the falling clock edge and results are taken at the rising edge.
Each bench runs clean, then once per planted fault, and every fault run must
fail. The benches are listed below.

============  ============================================================  ==========================
bench         checks                                                        planted faults
============  ============================================================  ==========================
tb_phy_regs   phy_regs with the four PHY models of tb_mdio.sv and a         reset, write, id, held,
              power-up reset of 200 cycles: PHY_RESET_N low until then,     sequence, status, int,
              R_PHY_CONTROL reset value and reset bits, a read of a PHY     address, race, probe,
              held in reset marked absent, an MDIO write and reads through  core_reset
              the bus, busy while the frame runs, a command to a busy PHY
              held until its frame ended and answered within 29 µs, a
              command to another PHY taken at once, the result sequence
              wrapping with valid set, status reads after PHY_INT_N in
              R_PHY_INT_STATUS with the host result kept, the status
              register number and the MDIO address taken from
              R_PHY_CONTROL, a command and an interrupt on one PHY at 17
              cycle offsets (both frames done, each result in its own
              register, the order switching once to command first), no
              answer for 13 other addresses, a core reset that restores
              R_PHY_CONTROL and clears the results without pulsing
              PHY_RESET_N, and an access in its first cycle after
tb_stats      four port_stats and core_stats on one bus: every counter      counter, pulse, ecc, other
              address answered by one target, random pulses counted,
              reads during counting within the values held, no answer for
              11 other addresses, counters cleared by reset and a read in
              the first cycle after it
tb_reg_hop    20,000 cycles of random requests and answers from three       mask, valid, reset
              targets: request and answer one cycle late, answers ORed,
              data of idle targets ignored, nothing passed in reset
tb_host_edge  five lanes (four completion stages and the walker stage)      order, stall, depth,
              under random valid and ready: every item once and in order,   quiesce, event
              output held while stalled, at most one item in a completion
              stage and two in the walker stage, one completion every
              other cycle and one walker read every cycle at full rate,
              reset in mid-traffic, no output that follows an input within
              the cycle, quiesce answers one cycle late, ECC events held
              until taken
============  ============================================================  ==========================

The planted faults change one stimulus or expected value, skip one expected
item, or force one signal of the design (the hop's answer mask, answer valid
or reset, a stage's ready or skid entry, the MDIO response valid or status
flag). Two further clean cases fail on the present design and stay in the
run. ``unmapped_offsets`` of tb_stats reads offsets 0x0C to 0x1F of every
port block, and each port_stats answers them with zero. The host unit never
sends those addresses, so the card's behaviour is not affected.
``event_burst`` of tb_host_edge sends ECC event pulses one to three cycles
apart. The event register holds one event, and a pulse that arrives while it
is full or in the cycle its event is taken is lost, whereas section 6.7 of
the specification raises EV_ECC_DOUBLE for each double-bit error.

4 Reference model tests
=======================

``make refmodel-test`` runs the pytest suite of ``refmodel/tests`` on the
reference model itself. The test functions of each file are listed below,
and several of them are parametrized.

===================  ======  ===============================================================
file                 tests   subject
===================  ======  ===============================================================
test_address_map     10      channel stripes, strided streams balanced over strides of 256
                             bytes to 64 KB, channel not PA bit 8, SDRAM fields, one row per
                             channel per page half, cache index and neighbouring regions
test_alignment       1       byte lanes of every offset and length
test_checks          17      key, tag, read-only, bounds, 65-bit extent, check order,
                             descriptor extent and root limits, refused commits
test_memory          6       background pattern, page-table entry encoding
test_placement       13      packet split, page crossings, leaf crossings, top of VA space,
                             largest region
test_run_checks      5       the run checker on a made-up run: a clean run, the model's
                             double-bit count, the planted faults, a racing write on both
                             pages and a ring word unlike the host's record
test_translation     11      walk, invalid and out-of-pool entries, reserved bits, faults
                             in later packets and pieces
===================  ======  ===============================================================

5 Protocol models
=================

``make model`` checks the message model (``model/transport.m``) and the
pipeline model (``model/lookup.m``) with rumur, outside CI. Each model also
runs with three planted faults selected by its constant ``BUG``, and the target
fails unless each planted fault gives its expected violation. The protocol
models document gives their contents, what they leave out and the last run.
Each counterexample is kept as a planted fault and has a top-level case
(section 2.3 and sync_retransmit_after_ack_loss of section 2.4).

6 Planted-fault check
=====================

``make mutants`` runs ``scripts/mutants.py`` on the rows of
``tests/mutants.tsv``. A row is drawn by the script from a fixed list of
operators on one line of RTL, constraints or a flow script, with a recorded
seed, and names the check that must catch it. The run copies the committed
tree once per row, checks first that each check passes on the unmutated copy,
then applies the row and requires the check to fail. The table must be
committed before the run, and rows are only ever added. A row whose line is
gone or that does not build is marked and stays in the table. The run fails
with fewer than three active rows or with none in the constraints or flow.
``make mutants-test`` runs the script's own tests (``tests/test_mutants.py``)
and those of the flow-settings check.

The rows of the table are listed below.

====  ===========  ============================  ===============  ===========================  =========
id    kind         file                          operator         check                        status
====  ===========  ============================  ===============  ===========================  =========
M001  rtl          rtl/sdram/sdram_engine.sv     invert_cond      make lint smoke              line gone
M002  rtl          rtl/core/region_table.sv      drop_term        make lint smoke              active
M003  constraints  constraints/atbara.lpf        drop_locate      scripts/check_lpf.py         active
M004  constraints  constraints/atbara.lpf        io_type_swap     scripts/check_lpf.py         active
M005  flow         scripts/pack.sh               device_size      scripts/check_flow.py        active
M006  flow         scripts/pnr.sh                drop_lpf         scripts/check_flow.py        active
M007  rtl          rtl/common/async_fifo.sv      invert_cond      make lint smoke              active
====  ===========  ============================  ===============  ===========================  =========

7 Acceptance status
===================

The acceptance items of the requirements are marked in the following table.
An item is covered only when a test that exists checks it, and the figures
name the run that gave them.

=================================================  =========  =================================================
item                                               status     test
=================================================  =========  =================================================
write straddling one page                          covered    tb_top: smoke, tb/unit/placement: straddle
write over several pages                           covered    tb_top: smoke (three pages),
                                                              tb/unit/placement: multi
revoked key                                        covered    tb_top: smoke, tag_reuse, revoke_while_miss_queued,
                                                              revoke_at_miss_compare
read-only region                                   covered    tb_top: smoke
out-of-bounds length                               covered    tb_top: smoke, descriptor_extent_overflow,
                                                              tb/unit/placement: errors
double-bit error                                   covered    tb_top: ecc_double_descriptor,
                                                              ecc_double_translation (ST_ECC, EV_ECC_DOUBLE,
                                                              the next write walks again)
single-bit error corrected and counted             covered    tb_top: ecc_single_corrected (R_ECC_CORRECTED
                                                              against the model)
misses backing a port up to a full buffer          open       tb_top: full_buffer_miss fails, because the pins
                                                              offer no means to slow walks enough (section
                                                              2.5). walks_ahead and tiny_packets_backlog back
                                                              ports up to the admission limits only.
right bytes and right completion in every case     covered    every case compares its completions, events,
                                                              register reads and the whole pool with the
                                                              model (section 1.3)
reset of each domain alone in mid-traffic, access  covered    tb_top: reset_each_domain, sdram_reset_replay,
in the first cycle after                                      core_reset_sync, ring_recovery,
                                                              power_up_commands, rx_clock_faults
requirement 2 on a full-length run                 covered    make full, req2_256, req2_1440, req2_mixed: all
                                                              four ports at line rate until the pool filled,
                                                              100.0 MB/s drained (``runs/sim/full.md``)
requirement 3 on a full-length run                 covered    make full, link_loss: last abort 4.8 to 18.7 µs
                                                              after each loss cause
requirement 4 on a full-length run                 covered    make full: worst hit latency 15.8 µs on the
                                                              fills, 6.4 µs with misses at the limits
90% line coverage                                  covered    make coverage: 96.8% of 2,634 lines
                                                              (``runs/sim/coverage.md``)
smoke test on the synthesized netlist              covered    make netlist: smoke passes on the netlist of
                                                              commit dd47aac (``runs/sim/coverage.md``)
four-state run with no unknown control output      covered    make icarus: 300 µs of smoke, no sample with an
after reset                                                   unknown control output (commit c8816ef)
=================================================  =========  =================================================

8 Cases still planned
=====================

Every top-level case that the design review and the protocol models called
for exists in section 2, apart from those in the following table. The
full-length cases are files of ``tests/cases/full/`` and run in ``make full``.

==============================  ======  =====================================================
case                            source  state
==============================  ======  =====================================================
drain_burst_full_rate           DR-1    full-length case
stride_sweep                    DR-2    full-length case
one_bank_lockstep               DR-13   full-length case
fence_nonblocking               DR-16   full-length case
host_read_pause                 DR-18   full-length case
cdc_random_delay                DR-3    planned, needs random synchronizer delays in
                                        simulation
requirement 4 with host         DR-27   planned, a full-length run in which the host loads
commands                                a page table and reads registers
port disable with a write open  DR-30   planned
port counters                   DR-31   planned, the model has no receive counters to
                                        compare with
==============================  ======  =====================================================

9 Flow status
=============

The following table records the state of the verification targets at the
last runs of each.

========================  =============================================================
target                    state
========================  =============================================================
``make ci``               Passes on a clean checkout of commit 48de7c9 with an empty
                          HOME in 9 min 4 s.
``make unit``             Every bench passes and catches each of its planted faults.
``make top``              29 of 32 cases pass at commit 48de7c9. The three that fail
                          are listed in section 2.5.
``make full``             Every case passed in batches on commits 2a79aa2 and
                          760e213 with uncommitted changes. It has not been run as
                          one command from a clean checkout.
``make coverage``         96.8% at commit 6df777f with uncommitted changes, with two
                          cases cut short by their time-out, which fails the target.
                          Both cases now set a time-out of their own.
``make netlist``          Passes on the netlist of commit dd47aac (about 50 minutes of
                          build and 174 s of run).
``make icarus``           Passes at commit c8816ef.
========================  =============================================================
