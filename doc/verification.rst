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
                                          script can also hold new frames, have ACK frames
                                          lost, or have the sender ignore RNR, so that it
                                          keeps its window in flight and goes back only on
                                          the NAK of the first gap or its retransmit time.
                                          Frames from the card are checked for preamble, FCS
                                          and opcode.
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
                                          reading, read in bursts and stop its clock. It holds
                                          the script's words until the power-up marker run,
                                          sends three sync commands with the number of the
                                          filler after it and again for the EV_CORE_RESET
                                          events of a core reset, and applies the marker rule
                                          of the specification, section 3.9. After each later
                                          marker run it holds the script's words, sends three
                                          sync commands with the new number, and on the
                                          EV_BRIDGE_RESET naming that number sends again the
                                          commands that the interface specification, section
                                          3.6, names. It ignores a notice with another number.
                                          It fails a run whose marker run and absorbed markers
                                          do not add up to 128 or do not end in a filler, and
                                          logs runs, voided records, repeated commands and
                                          ignored notices in stream.txt.
PHY management (4)    tb_mdio.sv          Answers clause 22 frames at PHY address 0 on each
                                          MDIO line and drives read data 100 ns after the MDC
                                          rising edge. Each PHY holds 32 registers, among them
                                          fixed identifiers in registers 2 (0x0193) and 3
                                          (0xDC40 ORed with the PHY number), an interrupt mask
                                          in register 18 and an interrupt status in register
                                          19 that clears when read. A unit bench or the
                                          script can change a PHY's address and status
                                          register and raise interrupt causes. A cause that
                                          the mask lets through pulls PHY_INT_N low, as the
                                          script can also do. A PHY ignores frames while its
                                          PHY_RESET_N is low or when they carry another
                                          address. Contention on MDIO, a malformed frame or
                                          unknown write data counts as a testbench failure.
Race probe            tb_race_probe.sv    Observes the translation cache at the falling core
                                          clock edge and drives no pin. It logs sweep starts
                                          with the queued misses, walks and words in flight
                                          that they void, a revoke accepted in the cycle of a
                                          miss compare, walks with their reads and answers,
                                          page-table writes taken by the host unit, RNR
                                          arrivals at the senders, each frame a port refuses
                                          with the buffer level at the refusal, and the peak
                                          occupancy of each receive buffer over the run and
                                          since the last mark. It also holds the script at a
                                          race trigger until the racing command is due
                                          (section 1.6).
====================  ==================  ====================================================

The board delay of 4.0 ns lies inside the 3.0 to 5.0 ns assumed in the clock
and reset plan, section 3.3. The SDRAM model maps its array back to physical
addresses with the same channel function as the card, so a page dump reads the
bytes where the card must have placed them.

The testbench also watches the card around its resets, and each of the
following counts as a failure. A port commits a frame any byte of which
arrived while the port was lost or its receive domain or the core was held.
The bridge moves a word in bridge reset, reads a new command in core reset,
or begins a record or drain stripe in its framing more than 40 ns into a core
reset (interface specification, section 8). An answer frame leaves more than four tx_clk cycles into
a transmit reset. Outside a bridge reset, a channel's drain FIFO in the
bridge keeps a stripe exactly one sdram_clk cycle after the channel retires
it, so a stripe that an SDRAM reset cuts is neither kept nor counted. The
core-reset checks are armed once every domain has left
its power-up reset, or from time zero when the script asks for it. The SDRAM
models restart their initialization check at every SDRAM reset.

A case can open a pin log (``pins.txt``) of the bridge. It holds every whole
record with the times of its first and last word, every marker run, each core
and bridge reset edge with the words of the record then on the pins that were
sent and that are still owed, each record cut by a bridge reset, and the first
word read after each release. The word count follows the record lengths of the
specification, section 3.9, and a marker at a record boundary counts as a
record of one word.

1.2 Case scripts
----------------

A case file in ``tests/cases/top/`` defines ``build(case)``, and
``refmodel/gen.py`` runs it on the builder of ``refmodel/atbara_ref/case.py``
and writes the script and the expectations into the run folder. The script is
a list of 32-bit words, each operation being ``{op[7:0], arg[23:0]}`` followed
by its operands (w1, w2 and so on). The operations 0x40 to 0x47 carry a port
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
0x08  PHY_MODEL phy    w1 {8'h00, kind[7:0], value[15:0]}: kind 0 raises the interrupt
                       causes in value, 1 sets the PHY's address straps and 2 its
                       interrupt status register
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
0x1D  RNR_MODE port    w1 1 has the sender ignore RNR, 0 restores go-back-N with the hold
0x1E  PINS type        the pin log is opened, and for a type other than 0 the script waits
                       until a record of that type begins at the pins
0x1F  BRIDGE_CUT       the host holds back its last command from word w1 on, and the
                       bridge clock stops once the card has read the words before. The
                       words held back wait in the bridge chip from the bridge reset on.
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
0x42  MARK n           mark n in the probe log with its time and the buffer peaks since
                       the previous mark
0x43  PROBE mask       probe log classes: sweeps and voids (bit 0), compare misses (1),
                       walks and their reads (2), page-table writes (3), RNR arrivals (4),
                       refused frames (5), trigger events (6)
0x44  WHEN port        trigger event (section 1.6): value bits [19:16] the event, bits
                       [15:0] the index (0xFFFF any), port 15 any port. Its count
                       restarts.
0x45  TARGET n         target event, n-th after the trigger event on its port, value as
                       WHEN (event 0 none)
0x46  EFFECT           effect event of the racing command, value as WHEN (event 0 none)
0x47  FIRE             wait for occurrence value[19:12] of the trigger event and until the
                       release time, value[11:0] the signed offset in core cycles
====  ===============  ===================================================================

An unassigned code from 0x48 to 0x4F is counted as a failure and the run goes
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
``outcomes.py``                    the probe operations and triggers, completions the model
                                   cannot decide
                                   (another status, or a prefix of whole packets), probe
                                   totals, register reads judged against each other, and the
                                   bounds of section 1.3
``races.py``                       rounds of four-port writes raced by a page move and
                                   invalidate, a commit, or a revoke and new registration,
                                   sent by a trigger or after a delay. An alias region writes
                                   each round's bytes beforehand, so
                                   memory is the same whether a racing write is placed or
                                   refused.
``tests/cases/full/stream.py``     the layout, traffic and drain operations 0x30 to 0x3D of
                                   the full-length cases
``counters.py``                    the port counters (RP_FRAMES_OK to RP_REPLY_DROPS) that
                                   follow from the case's writes, with the frames it resends,
                                   drops or cuts, its losses and the translations that must
                                   wait, and the clearing of the core-domain counters at a
                                   core reset
``loss_checks.py``                 RP_LOSS_STATE reads named by the losses they must hold,
                                   R_TIMESTAMP reads around a commit or invalidate that meets
                                   a loss, and writes closed by a SYNC packet before a loss
``host_stream.py``                 the pin log, read bursts, drains of whole stripes with
                                   the model's words at the time of the drain, core resets
                                   and bridge cuts, and the needs of section 1.3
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
``outcome_check.py``, ``abort_check.py``, ``loss_checks.py`` and
``stream_check.py`` apply to the cases that use ``outcomes.py``,
``aborts.py``, ``loss_checks.py`` and ``host_stream.py``.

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
                                           rate in the mark window, a receive buffer never holds
                                           more than 3,736 words, a refusal count or buffer peak
                                           between two marks fails its bound, a port's receive
                                           counters do not count every frame of its sender once
                                           or differ from the probe's refusals and the RNR
                                           frames received, a walk read returns a page-table
                                           entry other than the one in effect at its issue, no
                                           walk read falls within 1 µs on each side of a host
                                           write of its entry, a write succeeds after an earlier
                                           one of its port failed, drained bytes differ from
                                           those the completion reports, or a write whose miss a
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
losses              ``loss_checks.py``     an RP_LOSS_STATE read differs from the OR of the cause
                                           bits and the sum of the counts of the EV_PORT_LOST
                                           events it must hold, less what the host cleared, an
                                           R_TIMESTAMP read sent behind a commit or invalidate is
                                           not later than the EV_PORT_LOST and every ST_ABORTED
                                           completion of the loss it met, fewer rounds than the
                                           case asks had aborts outlast the acknowledgement time
                                           of a round with no loss, or a write closed by SYNC
                                           reports other bytes placed or its close falls on
                                           either side of EV_PORT_LOST fewer times than the case
                                           asks
host stream         ``stream_check.py``    a pin-log record has no record type, the resets seen
                                           differ from the case's, fewer resets than the case
                                           asks fall inside a record of its type, no word is
                                           read within 2 µs of a release, a completion or event
                                           at the pins does not carry the next sequence number
                                           (a gap may follow a bridge reset, and a core reset
                                           must be followed by the rest of the old run and
                                           then four EV_CORE_RESET numbered 0 to 3), the host
                                           takes a record that is not whole at the pins or
                                           misses more than it voided, the drain records
                                           between two resets are not the stripes of the drains
                                           sent in that interval in order (a prefix before a
                                           reset, all of them after the last), the drains sent
                                           again after a bridge reset are not exactly the
                                           unanswered ones, a drained word differs from the
                                           model, EV_BRIDGE_RESET counts other than the
                                           commands executed before the cut, or a write the
                                           case names has no final completion upstream
==================  =====================  =====================================================

A buffer is full above 3,736 words, the 4,096-word receive buffer less the
360 words of the largest payload (specification, section 6.1). The SDRAM models record every byte lane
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
``make short``      yes    the 21 cases of ``SHORT_CASES`` in the Makefile (resets of each
                           domain, receive clock faults, bit errors, lost links, a full
                           buffer, the host stream across resets, a disabled port, the
                           receive counters and the five region counter cases) in
                           Verilator, into ``build/short/``
``make jitter``     no     smoke, tag_reuse, walks_ahead and the short set with the
                           synchronizer jitter of section 1.5, and link_loss at full length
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

``scripts/sim_top.sh -j SEED`` builds the testbench with the synchronizer
jitter of section 1.5 into a folder of its own
(``build/sim/verilator-jitter-<key>``), so the default build is kept, and
passes the seed to every run. A case in this build also fails when the run
reports no bit change taken late.

1.5 Synchronizer jitter
-----------------------

Built with the macro ``ATB_SYNC_JITTER``, every ``cdc_sync`` takes a bit
change one destination cycle late at random, as a metastable first flop
would, and every ``reset_sync`` takes its release late in the same way. Each
bit draws on its own, so a value that changes in several bits at once can
arrive torn for one cycle. Only the bits of the last change before an edge
can be late. A bit that changed earlier in the same destination cycle had a
source period to settle and is always taken, because holding it back would
show the first flop a value that the source never held. Each instance draws
from its own stream, seeded by ``+sync_seed`` and its path, and the run
prints the number of bit changes taken late. The model runs in Verilator
only, because Icarus cannot assign a package variable from a module.

Synthesis and the default build read none of this code. With the macro
undefined, ``make lint`` passes, and yosys (``read_slang``, ``proc``,
``opt_clean``, source attributes removed) gives an RTLIL of the whole design
identical to that of the unchanged primitives. A copy with one changed line
in ``cdc_sync`` gave a different RTLIL, which shows that the comparison can
fail.

The runs with the jitter were made at commit f04d9f3 with uncommitted
changes (the jitter model and the testbench changes of sections 2.1 and 3.8
only), and again with the same results at commit dfa8b69. They are listed in
the following table. The full-length runs were built by hand with the
macro and run with ``+sync_seed=1``. Since then ``scripts/sim_full.sh -s
SEED`` builds the jitter testbench into a folder of its own, and ``make
jitter`` runs smoke, tag_reuse, walks_ahead and the short set with ``-j 1``
and link_loss at full length with ``-s 1``. The release runs it, and in the
release 1.1 run (commit 24a98d8) all 24 top-level cases and the full-length link_loss passed, link_loss with
8,850,637 of 17,698,432 bit changes taken a cycle late and its aborts ended
6.66, 18.82, 10.65 and 4.81 µs after each loss cause.

===============================  ======  ======  ===============================
run                              seeds   result  bit changes taken late, seed 1
===============================  ======  ======  ===============================
smoke, tag_reuse, walks_ahead    1 to 3  pass    576,388, 406,180 and 256,399
the ten cases of ``make short``  1 to 3  pass    231,274 to 488,038 per case
short_check (full length)        1       pass    1,325,658 of 2,651,255
link_loss (full length)          1       pass    8,969,887 of 17,935,669
phy_fields                       1       pass    3,569,857 of 7,139,570
===============================  ======  ======  ===============================

Every check of these runs passed. link_loss aborted the open write 6.57,
18.73, 10.55 and 4.72 µs after the stopped clock, the clock 3% off, in-band
link down and PHY_INT_N (6.54, 18.69, 10.17 and 4.79 µs in the full-length
record without the jitter), and no other port waited more than 13.74 µs. No
crossing of the design failed.

Two planted faults made a crossing binary in a copy of the design at commit
dfa8b69: the pointers of every ``async_fifo``, and the count of every
``cdc_count``. Both copies passed smoke and four_links_down with the jitter
as well as without it. Under this model a torn value lasts one cycle, and a
FIFO's reader takes one entry per cycle, so a binary pointer that moves one
step per source cycle still never lets the reader pass the writer. A torn
count moves an admission decision for one cycle, which matters only at a
full buffer, and these cases reach none at a tear. The top-level cases
therefore cannot show that a crossing is Gray-coded. The torn values
themselves are shown by the counter copy bench (section 3.8), whose plain
synchronizer of the counters fails only with the jitter.

1.6 Race triggers
-----------------

A race case sends its racing host command at an event of the card, not a
fixed number of cycles after it queued the writes. The race probe holds the
script at a trigger until the command is due, and the script then pushes the
command at once. The events are listed in the following table. Each carries
the port and the index given there, and a trigger can require both.

====  =======  ===================================================  ====  =====================
code  event    occurs when                                          port  index
====  =======  ===================================================  ====  =====================
1     FRAME    byte 12 of a transport header arrives, completing    yes   region of the key
               the key (sampled in the receive clock)
2     REGION   the region table grants a region check               yes   region
3     LOOKUP   the cache grants a translation lookup                yes   region
4     MISS     a lookup misses at the tag compare                   yes   region
5     COMPARE  a port lookup reaches the tag compare                yes   cache entry
6     ACCEPT   the cache accepts an invalidate or commit, a cycle   no    region
               before its sweep starts
7     SWEEP    the sweep reaches the tag compare                    no    cache entry
8     WALK     a walk begins                                        yes   region
9     READ     a walk read enters the priority lane                 yes   region
10    PTE      the host unit takes a page-table write               no    entry PA bits [18:3]
11    DESC     the region table takes a descriptor write            no    region
12    QUIESCE  the host unit starts to wait for the engines         no    region of the command
13    RNR      an RNR frame reaches the sender                      yes   none
14    RELEASE  the host unit stops waiting for the engines          no    region of the command
====  =======  ===================================================  ====  =====================

A trigger names a trigger event E, a target event T, an effect event F, the
occurrence k of E to wait for, the occurrence n of T after it and an offset d
in core cycles. The probe releases the script at the time::

    t_E(k) + lag(E, T, n) + d * T_core - path(F)

Here lag is the time from an E to the n-th following T on the same port, and
path is the time from the previous release to the next F, the host path of
the racing command. Both are measured in the same run, each the last time it
occurred, and a term without a target or an effect is zero. A trigger without
either therefore releases at the k-th E. A stage added between E and T, or on
the host path, moves the release by the same amount, so the command still
takes effect d cycles from T. The margin is the lead of E over T less the
host path. A release whose time has already passed is sent at once and
counted as late.

A measurement serves only a trigger with the same events and indexes, so a
plain wait between two aimed releases keeps both. The first release of a
trigger has no measurement and is sent at the k-th E, which is why the first
round of a race case only calibrates. When E does not occur within 1 ms the
script goes on and the probe counts a trigger time-out. Every case that sets
a trigger requires that none occurred.

Upstream records share the bridge bus with host commands. In a scrub run with
the host reading records, the invalidate's host path varied from 311 to
811 ns between rounds, which no offset can follow. The scrub case therefore
stops the host reading from before its invalidate until the invalidate is
accepted. The host paths and leads measured in the race cases at commit
f04d9f3, with the changes of this section uncommitted, are listed in the
following table.

======================================  =============================  ===============
command or lead                         measured from and to           time
======================================  =============================  ===============
revoke or commit, ten words             push to ACCEPT                 322 to 333 ns
commit, ten words                       push to DESC                   311 to 322 ns
invalidate behind four page-table       push to ACCEPT, with the host  744 to 800 ns
writes                                  fence
page-table write                        push to PTE                    178 to 389 ns
invalidate, host not reading            push to SWEEP of the entry     300 to 322 ns
FRAME of a 256-byte write               to its MISS                    2.60 to 2.64 µs
FRAME of a 256-byte write               to its REGION                  2.36 µs
COMPARE, writes of 4 to 16 bytes        to the fourth next COMPARE     3.26 to 3.66 µs
                                        on the port
======================================  =============================  ===============

The probe totals that the race cases bound are listed in the following table.
scrub_races is counted by the bit-error monitor (``tb_ecc.svh``).

====================  ======================================================================
total                 counts
====================  ======================================================================
compare_at_accept     revokes accepted in the cycle of a miss compare of their region
void_queued           demand misses of the swept region voided in the walker's queue
void_walk             walks of the swept region in progress at the sweep start
desc_read_at_write    region reads of an index within four cycles of a host write of it
consumer_in_command   R_RING_CONSUMER writes taken while a command is in progress
loss_in_quiesce       ports seen down by the host unit while it waits for the engines
loss_before_answer    those losses whose engine had not yet answered the quiesce request
before_effect         trigger events from the trigger to the effect of the last release
after_effect          trigger events after that effect
trigger_timeouts      triggers whose event did not occur within 1 ms
fires, late_fires     releases, and releases sent after their time
====================  ======================================================================

Two macros show that the cases do not rest on the present timing.
``TB_HOST_DELAY`` holds every word that the host pushes for the given number
of bridge cycles before the bridge chip offers it, as a deeper host path
would. ``TB_RACE_TRIGGER_OFF`` makes every trigger release at once. Both are
set through ``SIM_FLAGS``, for example
``SIM_FLAGS=+define+TB_HOST_DELAY=200 scripts/sim_top.sh revoke_at_miss_compare``,
and the plusargs ``+host_delay=N`` and ``+race_trigger_off`` do the same in a
run of an existing build.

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
       Every walk must end within 0.94 µs and every demand miss be answered
       within 4.71 µs, the bounds of the specification.
     - DR-15, specification 8.3
   * - walk_bound_during_drain
     - All four ports miss 24 times two pages apart while the host drains 200
       pages that no write touches, so walker reads meet drain stripe reads.
       The walk and demand-miss bounds are those of recovery_walk_bound.
     - specification 6.4 and 8.3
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
       cached, which the cache lookup of the candidate finds.
     - DR-14, specification 6.3
   * - full_buffer_miss
     - Both admission limits are at their largest, and every write lies three
       pages after the last on a page that misses, with the next page mapped
       invalid so that no prefetch caches it. Each port first sends 60 writes
       of 256 bytes while the host writes 3,000 page-table entries, which slow
       the walks. The walk limit must refuse frames on every port with no
       buffer above 960 words. Each port then sends 24 writes of 1,440
       bytes, and the PLL LL reference stops twice for 90 µs, 3 µs apart, so
       that the walks are held. Every buffer must pass 3,736 words and refuse
       frames above that level. The senders of ports 0 and 2 ignore RNR and
       time out after 20 µs. Each port's receive counters must count every
       frame sent once, and RP_RNR_NAKS must equal the refusals seen by the
       probe.
     - acceptance: misses that back a port up to a full buffer,
       specification 6.1
   * - phy_registers
     - After the PHYs' 10 ms power-up reset, four rounds of MDIO frames on all
       four PHYs through R_MDIO_COMMAND: the interrupt mask written to link
       changes, both identifiers read, the mask read back. Each round's
       R_MDIO_RESULT is read after 35 µs and compared with its sequence
       number, register and data, then R_PHY_INT_STATUS (empty),
       R_MDIO_COMMAND and R_PHY_CONTROL. It runs 10.6 ms of simulated time,
       so it is left out of the CI targets.
     - interface 2.5, DR-32 and DR-34 at the pins
   * - phy_fields
     - A read of PHY 0 during the PHYs' power-up reset must be absent with
       0xFFFF. After one write per port the masks are set to link changes.
       PHY 1 then raises a link change while port 1 is up and idle, which
       must give EV_PORT_LOST with cause bit 3 and no write aborted, a read
       of status register 19 in R_PHY_INT_STATUS 1, EV_PORT_UP and a write
       placed after SYNC. Port 2 is first lost to in-band link down, and the
       interrupt of PHY 2 is then read but gives no second loss (R_STATUS
       0xB before and after). With status register 26 set in R_PHY_CONTROL,
       PHY 3's interrupt is read from register 26. With MDIO address 5, a
       read is absent until PHY 0 is strapped to 5. PHY 2 held by reset
       request bit 2 does not answer and returns with its mask cleared, so
       the host writes it again. RP_LOSSES reads 0, 1, 1 and 1. The case
       runs 11.75 ms of simulated time and is left out of the CI targets.
     - interface 2.5 and 5, specification 7.3, DR-32 to DR-34 at the pins
   * - port_disabled_write_open
     - Port 0 sends one write, then a write of eight 1,440-byte packets. The
       sender is held after three packets, R_CONTROL disables the port, and
       the other five packets arrive at the disabled port. The counters are
       read while the port is disabled, and RP_COMPLETIONS must show the
       write still open. The port is enabled and the sender restarts with
       SYNC, which must close the write with ST_ABORTED and 4,320 bytes
       placed before it is placed whole. RP_SYNC_DROPS must count the five
       dropped frames, and every frame sent must be counted once.
     - DR-30, interface 7 (port disable)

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
     - A bit of cache entry 2 is stuck at one, so every read of it is
       corrected and scrubbed. In 12 rounds the entry's page is moved and the
       region invalidated while all four ports hit the entry with writes of
       4 to 16 bytes. The sweep reads the entry 2 to 4 cycles before a port's
       lookup does (section 1.6), and the host stops reading records around
       the invalidate. Racing bytes may lie on the old or the new page, the
       write after the acknowledgement only on the new one. The scrub window
       must be reached at least once with no stale hit.
     - DR-8, M-4

2.3 Host commands racing writes
-------------------------------

The cases that time a host command against port writes are listed in the
following table. Each sends its racing command from a trigger (section 1.6),
aimed at the event named in the table, and the race probe must see the
coincidence that the case aims at. The first round of each case calibrates
the trigger. The loss and reset cases of section 2.4 also wait fixed times,
but only to place a fault in mid-traffic, which lasts tens of microseconds.

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - case
     - stimulus
     - covers
   * - pte_write_then_invalidate_then_miss
     - Ten rounds in which four ports miss while the host moves their leaf
       entries and invalidates the region, and four writes that must find the
       new pages. The first page-table write takes effect 0 to 270 core
       cycles after the round's first miss, in steps of 30. A walk read
       within 1 µs on either side of the host write of its entry must return
       the entry in effect at its issue, and such reads must occur on both
       sides. At least 10 sweeps.
     - DR-5, M-3
   * - invalidate_during_walk_fill
     - Six rounds of a leaf move and invalidate, then six rounds of a commit
       of the same index and tag on a table that swaps old and new pages.
       Each sweep starts 20 to 40 core cycles after the round's first miss,
       inside its walk. At least two walks must be voided by a sweep.
     - M-6
   * - revoke_while_miss_queued
     - Eight rounds of a revoke and a new registration of the same index and
       tag on the other table while all four ports miss. Each sweep starts 4
       core cycles after the miss of the second, third or fourth frame,
       while the misses behind the first walk wait in the queue. A write
       whose miss was queued or walking at the sweep start must not complete
       with ST_OK. At least one queued miss voided.
     - M-1
   * - revoke_at_miss_compare
     - As revoke_while_miss_queued in 12 rounds, each revoke accepted in the
       compare cycle of the first to fourth frame's miss, offset by -1, 0 or
       +1 cycle. At least one revoke must be accepted in the cycle of a miss
       compare.
     - M-5
   * - torn_update_sweep
     - Forty rounds in which each port misses on an invalid leaf entry while
       the host writes it valid, the first write taking effect from 20
       cycles before to 253 cycles after the round's first miss. A walk must
       read the whole old word (a fault) or the whole new one. Then six
       rounds in which writes past a region's end race a commit that extends
       it, its descriptor written in the cycle of one frame's region check.
       Each write is refused whole with ST_BOUNDS or placed whole, and at
       least one region read must fall within four cycles of the descriptor
       write.
     - DR-19
   * - commit_at_region_check
     - Six rounds of a commit of the same index and tag on a table that
       swaps old and new pages, its descriptor written 2 to 4 cycles after
       one frame's region check. A check that read the old root sends its
       lookup after the sweep has started, and no translation of the old
       table may survive the sweep, so the writes after the acknowledgement
       must find the new pages. At least one region read within four cycles
       of the descriptor write.
     - specification 7.2, M-7
   * - quiesce_after_revoke
     - One write of 8 packets per port over three pages, cut by a revoke sent
       when the twelfth old packet arrives, so it may report any whole number
       of packets with ST_BAD_KEY. Old packets must arrive both before and
       after the revoke's sweep starts. Every page is drained after the
       acknowledgement, and again after a new region has written the last two
       packets. The drains must hold exactly the bytes that each completion
       reports.
     - interface 3.5
   * - ring_full_revoke
     - The 65,536-record ring is filled with EV_BAD_COMMAND records from
       writes to R_ID, and every port sends 40 writes and answers RNR behind
       the full ring. A revoke of port 0's region is then sent, and the
       consumer index write that frees the ring follows once the revoke's
       sweep has started. The consumer write must be taken while the revoke
       is in progress, and no write of port 0 may succeed after one has been
       refused.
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
   * - loss_event_queue_full
     - The ring is filled to its last slot, so posting stalls. Ports 1 to 3
       are lost and come back, and port 3 is lost again, which queues seven
       events. Port 0, with nothing open, is lost, comes up with its
       EV_PORT_UP still due, opens a write and is lost again by PHY_INT_N.
       RP_LOSS_STATE of every port is read during the stall and must hold
       both losses of port 0, and three write-backs must clear cause bits and
       subtract counts by the rule of interface section 5. After the consumer
       index frees the ring, each loss must have its own EV_PORT_LOST with its
       cause bit and count. The loss bar is 2,000 µs, because the aborts wait
       for the ring.
     - specification 7.3, interface 5 and 7
   * - loss_sync_closed_write
     - In 41 rounds port 0 leaves a write of four 256-byte packets open by a
       disable after two packets, is enabled and restarts with SYNC, which
       closes the write, and is lost by PHY_INT_N 1.0 to 6.0 µs after the
       restart in steps of 125 ns. The close must report 512 bytes placed,
       and its ST_ABORTED completion must fall after EV_PORT_LOST in at
       least one round and before it in another.
     - specification 7.3, interface 7
   * - quiesce_lost_port
     - Twelve rounds of 64-byte writes, every page a miss, with both limits
       at their largest. In each a commit or an invalidate of port 0's
       region is sent between two R_TIMESTAMP reads. Rounds without a loss
       alternate with rounds in which port 0 is lost by PHY_INT_N. The
       trigger waits for the round's own QUIESCE and sends the loss a fixed
       number of cycles after QUIESCE or after the second or third walk
       that starts behind it. All six losses must fall
       inside the quiesce wait, and three of them before port 0's engine
       answered. The second read must follow the EV_PORT_LOST and every
       ST_ABORTED completion of the loss. In at least one round the aborts
       must outlast the acknowledgement time of the first round.
     - interface 3.5 and 7, specification 6.6
   * - receive_counters
     - Writes of one to three packets, one at a time on every port, with three
       demand misses each. Port 0 has a frame cut by a restart, port 1 loses
       the ACK of three frames, port 2 is lost with nothing open and port 3
       receives two frames while disabled. All twelve counters of every port
       are read against the model, then again after a core reset, which must
       clear only RP_COMPLETIONS, RP_LOSSES, RP_MISS_STALLS and
       RP_LOSS_STATE. After the reset port 1 sends three frames without SYNC,
       and every frame sent must be counted once at the end.
     - DR-31, interface 2.3 and 5
   * - record_cut_core_reset
     - Ten rounds on one region shared by the four ports, the host reading
       records in bursts of 8 of every 16 cycles. Each port queues three
       writes of 2,000 bytes, the host drains a page and reads two registers,
       and PLL UR loses its reference 0 to 270 ns (in steps of 30 ns) after a
       completion record begins at the pins. A read waits in the bridge chip
       and a SYNC frame arrives in the first cycle after each release. The
       host then sets the card up again and drains the page again. At least
       one reset must be asserted inside a completion record at the pins,
       the rest of the old run must precede the four EV_CORE_RESET numbered 0
       to 3, and the host must take only records that were whole at the
       pins.
     - specification 7.4, interface 3.6 and 8
   * - drain_across_reset
     - Every port writes 40,000 bytes while the host drains four pages, and
       the bridge clock stops as a drain record begins at the pins. Then,
       under new writes and drains, PLL UR stops as a drain record begins.
       The drain records between resets must be whole stripes of the drains
       sent in that interval, in order, and every drained word must equal
       the model. The host must send again exactly the drains left
       unanswered by the bridge reset. Those cut by the core reset are sent
       again by the script. Every write must complete upstream before the
       core reset, because no completion falls due during the bridge reset.
     - interface 3.6 and 8, specification 7.4
   * - command_cut_bridge_reset
     - Three rounds under four-port writes, a drain and register reads, in
       which the host stops inside a command and the bridge clock stops: a
       page-table write after its first word (the rest reads as a read of
       R_ID and the sync value), a write of R_DESC_STAGE0 after its first
       word (the data reads as a write of R_CONTROL), and a page-table write
       that moves a page after its second word. The words held back wait in
       the bridge chip at the release and must be discarded by the hunt for
       three sync commands. EV_BRIDGE_RESET must count exactly the commands
       before the cut, and the commands sent again must leave R_CONTROL,
       R_DESC_STAGE0 and both page-table entries as intended. A write through
       the moved page and a drain of the ring follow.
     - specification 3.8 and 3.9, interface 3.6

The last three cases were run at commit f04d9f3 with uncommitted changes to
the RTL, testbench and model, in Verilator 5.046, one after another. Their
results are listed in the following table, with the resets asserted inside a
record at the pins.

========================  ======  ===============================  =========  =========
case                      result  resets inside a record           simulated  wall time
========================  ======  ===============================  =========  =========
record_cut_core_reset     pass    7 of 10, all in a completion     3.02 ms    74 s
drain_across_reset        pass    2 of 2, both in a drain record   1.93 ms    46 s
command_cut_bridge_reset  pass    3 of 3, all in a drain record    1.36 ms    28 s
========================  ======  ===============================  =========  =========

In record_cut_core_reset the record on the pins had 2 to 7 of its 8 words
sent at the assertion and was finished in every round. One record, two in
the last round, then began at the pins while the core was held, because the
bridge had begun it before the reset reached it, and EV_CORE_RESET came
only after the release. An earlier version of this case ran under the
wording that the bridge begins no record at the pins in core reset, and it
failed in all ten rounds with a completion that began at the pins 15 to
255 ns after the assertion. A first version also read records in bursts of 3 of every 12
cycles. The card then took up to 80 µs to send the last words of a record,
because it needs four cycles from TXE_N low to its first WR_N and a word sent
after TXE_N has risen is sent again. The interface specification, section
3.1, sets no shortest time for TXE_N low.

In drain_across_reset the bridge reset cut a drain record after one word and
the core reset fell 13 words into one, 18 of 64 and 67 of 112 stripes had
arrived, and the host sent the three unanswered drains again. In
command_cut_bridge_reset each cut also fell inside a drain record at the
pins, so the host voided three records. EV_BRIDGE_RESET counted 164, 172 and
182 commands, equal to the host's numbers of the cut commands, and the first
count equals the script's own count. The first word read after each release
was the held-back word, 50 ns after the release. No completion fell due
during a bridge reset in either case, so the ring drain recovered none.

Each case was seen to fail with one of the changes in the following table.

========================  ==========================================  ==========================================
case                      change                                      failure
========================  ==========================================  ==========================================
record_cut_core_reset     copy of ``bridge.sv`` whose replay ring is  the host saw unknown record words
                          emptied when a core reset reaches the       (000007d0 at 395,605 ns), pin-log records
                          bridge, so the record on the pins is cut    had no record type, completions differed
record_cut_core_reset     ``CHECK_PLANT=stream_window``, 1,001        core reset inside a record of type 1 7
                          resets asked inside a completion            times, the case needs 1001
drain_across_reset        copy of ``tb_ft_host.sv`` that sends no     after bridge reset 0 the host sent again
                          drain again after a bridge reset            no drain, three were unanswered
drain_across_reset        ``CHECK_PLANT=stream_word``, one expected   drained word 0x100e000 is 942e14fb, the
                          word changed                                model holds 942e14fa
command_cut_bridge_reset  copy of ``bridge.sv`` that does not hunt    EV_BRIDGE_RESET counted 8 where 172 were
                          after a bridge reset                        executed, writes lost, time-out
command_cut_bridge_reset  ``CHECK_PLANT=stream_count``, script count  the host model numbers 164 commands, the
                          raised by one                               script 165
========================  ==========================================  ==========================================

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

The prefetch rule of the specification (section 6.3) and walker reads that no
longer wait for the main queue (section 6.4) were run at commit dfa8b69 with
uncommitted changes to the walker, the translation cache and the SDRAM
channel only, in four streams side by side. Of the 33 cases, 31 passed.
full_buffer_miss, in its form of that commit, failed as before, and the new
walk_bound_during_drain failed. The rows of prefetch_region_end,
recovery_walk_bound and walk_bound_during_drain give these runs.

===================================  ======  ===========  ==========  =========  =========
case                                 result  writes       pool words  simulated  wall time
===================================  ======  ===========  ==========  =========  =========
smoke                                pass    44           13,472      1.83 ms    31 s
tag_reuse                            pass    16           1,584       1.33 ms    21 s
walks_ahead                          pass    196          10,392      0.76 ms    11 s
backlog_latency                      pass    580          40,936      2.15 ms    33 s
recovery_walk_bound                  pass    156          138,312     2.24 ms    68 s
tiny_packets_backlog                 pass    111          184         0.81 ms    14 s
hash_lockstep_regions                pass    132          46,224      1.01 ms    17 s
descriptor_extent_overflow           pass    36           4,555       1.05 ms    16 s
prefetch_region_end                  pass    24           1,384       1.04 ms    33 s
full_buffer_miss                     pass    336          57,272      1.44 ms    24 s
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
walk_bound_during_drain              fail    96           7,176       2.84 ms    70 s
===================================  ======  ===========  ==========  =========  =========

The 13 cases of ``make smoke`` and ``make short`` all passed.

full_buffer_miss was rewritten after these runs, and its row gives the new
case at commit dfa8b69 with uncommitted testbench changes, on the RTL of that
commit. The earlier case failed because walks within their bound cannot fill
the buffer (specification, section 6.1). Its results are listed below.

=====  ===========  ==========  ===========  =========  ===========  ==========
port   peak, small  walk-limit  peak, held   refused    frames sent  RNR frames
       writes       refusals    walks        when full               received
=====  ===========  ==========  ===========  =========  ===========  ==========
0      949          11          3,747        2          132          13
1      949          11          3,755        3          123          15
2      949          11          3,819        2          132          13
3      949          11          3,821        4          123          15
=====  ===========  ==========  ===========  =========  ===========  ==========

Peaks are in words. Each port admitted its 84 frames once and counted every
other frame as refused, out of sequence or duplicate. RP_RNR_NAKS equalled
the RNR frames received, and no answer was dropped. Ports 0 and 2, whose
senders ignore RNR, dropped 24 frames each out of sequence, against 12 on
ports 1 and 3.

The failing cases stay in the set, for the reasons below.

walk_bound_during_drain fails because the channel does not interrupt a drain
stripe read for the priority lane, which the specification requires
(section 6.4). 65 of its 128 walks took longer than 0.94 µs, the longest
1.489 µs, and the longest wait of a demand miss was 4.589 µs against 4.71 µs.
In the longest walk the leaf read was ready in the lane for 0.38 µs while a
stripe read of 64 columns ran to its end. Completions and pool bytes agree
with the model.

The channel now takes the priority lane at the next word boundary of a drain
stripe read. It holds the stripe's bank, row and next column, and resumes the
stripe once the lane is served, with a new activation where the lane's access
closed the row. Because the stripe's words reach the drain FIFO in column
order, the stripe is still retired by its last word. The case passed on
commit f04d9f3 with uncommitted changes, run through ``scripts/sim_top.sh -s
verilator`` with recovery_walk_bound, sdram_reset_replay, smoke and
drain_across_reset, which all passed. The walk figures of both walk cases are
compared in the following table.

========================  ==================  ======================  ==========
case                      figure              before                  after
========================  ==================  ======================  ==========
walk_bound_during_drain   walks over 0.94 µs  65 of 128               0 of 134
walk_bound_during_drain   longest walk        1.489 µs                0.778 µs
walk_bound_during_drain   longest demand      4.589 µs                3.278 µs
                          miss wait
recovery_walk_bound       longest walk        0.789 µs                0.778 µs
recovery_walk_bound       longest demand      3.200 µs                3.178 µs
                          miss wait
========================  ==================  ======================  ==========

The "before" figures are those of the runs above. The full-length
one_bank_lockstep passed in the same tree with channel efficiencies of 0.7979
and 0.7915, against 0.798 and 0.791 before the change (``runs/sim/full.md``).
The full-length drain_burst_full_rate failed in that tree both with and
without the change to the channel. In both runs every write of ports 0 and 1
ended with ST_XLATE_FAULT and no page was drained, so the cause lies outside
the channel and has not been found.

prefetch_region_end failed until the walker followed the specification,
because it took a prefetch from every lookup. R_WALKS then read 4, 12, 20, 32
and 36 after the five steps, and now read 4, 12, 16, 28 and 28 as required.

recovery_walk_bound failed on a prefetch walk of 1.100 µs (commit dfa8b69),
whose leaf read waited 0.667 µs in the priority lane. A trace of the channel
showed the cause. The read's row (bank 1, row 8,000) and the row of a queued
placement write (bank 1, row 95) share one of the 1,024 row hashes of the
channel's order rule, so the read waited until the channel had issued the 24
writes queued up to that one (0.375 µs). The order rule now holds page-table
writes only. The longest walk is 0.789 µs and the longest wait of a demand
miss 3.200 µs, against the specification's bounds of 0.94 µs and 4.71 µs,
which the case now uses in place of 0.90 µs and 4.49 µs. The walker change
alone left the walk at 1.111 µs, and the channel change alone gave 0.789 µs.

The race cases of section 2.3 and scrub_after_invalidate_same_index now send
their racing commands from triggers (section 1.6). They were run with smoke,
tag_reuse and walks_ahead on an export of commit f04d9f3 with the trigger
changes added and no other uncommitted work, and again on the working tree of
that day, which held other uncommitted RTL and testbench changes. The results
are listed in the following table, with the window figure of the first run
and the rounds whose trigger was calibrated. The runs with a deeper host path
and with the triggers off are recorded in ``runs/sim/races.md``.

===================================  =======  =====  ======================================  ==========
case                                 f04d9f3  tree   window figure at f04d9f3                calibrated
===================================  =======  =====  ======================================  ==========
pte_write_then_invalidate_then_miss  pass     pass   12 walk reads within 1 µs before a      9 of 10
                                                     host write of their entry, 6 after
invalidate_during_walk_fill          pass     pass   10 walks voided                         10 of 12
revoke_while_miss_queued             pass     pass   21 queued misses voided                 7 of 8
revoke_at_miss_compare               pass     pass   9 revokes accepted in a compare cycle   11 of 12
torn_update_sweep                    pass     pass   46 and 44 reads within 1 µs before and  44 of 46
                                                     after a write, 20 region reads at a
                                                     descriptor write
commit_at_region_check               fail     fail   20 region reads at a descriptor write   5 of 6
quiesce_after_revoke                 pass     pass   12 old packets before the revoke took   not aimed
                                                     effect, 32 after
ring_full_revoke                     pass     pass   consumer write taken in the sweep       not aimed
scrub_after_invalidate_same_index    pass     pass   scrub window reached 10 times           11 of 12
smoke, tag_reuse, walks_ahead        pass     pass
===================================  =======  =====  ======================================  ==========

commit_at_region_check failed on its pool check in both runs (2,150 words
written against 3,366). Its descriptor write came up to four cycles after the
region checks of the frames, which therefore read the old root. Their lookups
were picked by the cache arbiter 6 to 12 cycles after the sweep start, so
nothing voided them, and their walks of the old table filled translations
behind the sweep. 19 of the 20 writes after the acknowledgement were then
placed on old pages with ST_OK, against the specification, section 7.2. The
twentieth region read fell in the cycle of the table write and was given the
new root. With the triggers off the commit came before the frames, and the
pool agreed with the model.

Each lookup now carries the sweep epoch of its region check, and the arbiter
voids a lookup of the swept index whose epoch is older (specification,
section 7.2). The pipeline model found the same fault once its region check
was taken at the request (protocol models, M-7). The cases were run again in
Verilator 5.046 on the working tree at commit f04d9f3 with uncommitted
changes, which held this fix and other RTL and testbench work, in two streams
side by side. Their results are listed in the following table.

===================================  ======  ======================================  =========
case                                 result  window figure                           wall time
===================================  ======  ======================================  =========
commit_at_region_check               pass    19 region reads at a descriptor write,  24 s
                                             20 lookups voided at the compare
torn_update_sweep                    pass    44 and 42 reads within 1 µs before and  33 s
                                             after a write, 20 region reads at a
                                             descriptor write
revoke_at_miss_compare               pass    7 revokes accepted in a compare cycle   55 s
revoke_while_miss_queued             pass    21 queued misses voided                 40 s
invalidate_during_walk_fill          pass    10 walks voided                         36 s
pte_write_then_invalidate_then_miss  pass    11 walk reads within 1 µs before a      30 s
                                             host write of their entry, 7 after
scrub_after_invalidate_same_index    pass    scrub window reached 11 times           35 s
quiesce_after_revoke                 pass    12 old packets before the revoke took   16 s
                                             effect, 32 after
smoke, tag_reuse, walks_ahead        pass                                            31, 30, 18 s
===================================  ======  ======================================  =========

commit_at_region_check now writes all 3,366 words. The voided lookups were
counted in a run with a cycle trace added to a copy of the race probe. In
each aimed round the four lookups of the frames were voided at the compare
14 to 22 cycles after the sweep start, checked the region again and walked
the new table. Each retry reached the compare again 24 cycles after its
void. One lookup had read the new root in the cycle of the table write, and
its void was not needed but is harmless. A prefetch offer pending across a
sweep start is now dropped as well, and no case aims at that window.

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

phy_fields was added after these runs. At commit f04d9f3 with uncommitted
changes it passed in 199 s for 11.75 ms of simulated time, with 29 register
reads compared. Port 1 was back up 20.4 µs after its loss. Each of the
planted faults in the following table made the case fail at commit dfa8b69.

=========  ======================================  ==========================================
fault      change                                  failure
=========  ======================================  ==========================================
address    MDIO address of ``phy_mgmt`` tied to 0  R_MDIO_RESULT 0 read 0x86020193 where the
                                                   absent 0x8702FFFF was expected
interrupt  PHY_INT_N left out of the link          no loss of port 1, time-out waiting for
           monitor's fault                         its receive reset
reset      reset request of ``phy_mgmt`` tied to   R_MDIO_RESULT 2 read the mask (0x84120400)
           0                                       from the PHY that must be held
cause      the case expects cause bit 2 on port 1  EV_PORT_LOST cause bits 0x8, expected
                                                   within 0x4
=========  ======================================  ==========================================

The loss, port disable and counter cases were added later and run at commit
f04d9f3 with uncommitted changes to the RTL, testbench and model, in
Verilator 5.046, one after another. All five passed, with the results in
the following table.

========================  ======  ======  ==========  =========  =========
case                      result  writes  pool words  simulated  wall time
========================  ======  ======  ==========  =========  =========
loss_event_queue_full     pass    1       524,554     7.87 ms    158 s
loss_sync_closed_write    pass    41      10,522      2.96 ms    54 s
quiesce_lost_port         pass    5,700   102,744     3.67 ms    70 s
port_disabled_write_open  pass    3       2,962       0.56 ms    11 s
receive_counters          pass    23      6,680       1.32 ms    29 s
========================  ======  ======  ==========  =========  =========

In loss_event_queue_full port 0 reported EV_PORT_LOST with cause 0x4 and
count 0, EV_PORT_UP, EV_PORT_LOST with cause 0x8 and count 1 and EV_PORT_UP,
all posted after the ring was freed. During the stall RP_LOSS_STATE of port
0 read 0x000C0001, and the three write-backs left 0x00080001, 0x00080000 and
zero. A first version lost port 0 a second time with 30 writes sent into
the stall, so that its engine held a finished write with its fence list
full. The engine then closed that write, and counted the loss, only after
the ring was freed, so
RP_LOSS_STATE read 0x00040000 during the stall and 0x00080009 after the
host had cleared it. The specification gives that order (section 7.3) but
no bound on it, so a host that polls RP_LOSS_STATE during a ring-full stall
does not learn of such a loss. The case now loses the port with room in the
list.

In loss_sync_closed_write the loss came before the SYNC packet in 15 rounds.
In 3 rounds the closed write's ST_ABORTED completion followed EV_PORT_LOST
and was counted in it, and in 23 it came before the event and was not
counted. Every count equalled the ST_ABORTED completions between the event
and the next EV_PORT_UP.

In quiesce_lost_port the read behind the command came 97.5 to 100.0 µs after
the command, and 98.7 µs in the round without a loss. In the last round
EV_PORT_LOST was posted at 98.0 µs and the last of 9 aborts at 99.6 µs, and
the acknowledgement followed them. That loss lies 0.7 µs before the
acknowledgement time of the round without a loss, so a change of command
timing can move it after the acknowledgement, which fails the case.

A later change of command timing did so. The last loss then came at
98.91 µs, after the acknowledgement at 98.69 µs. The command waits about
95 µs for its sweep and then 2.1 to 2.8 µs for the engines, so a fixed time
from the command cannot hold a loss inside the quiesce wait. The waits of
rounds without a loss also spread by 56 cycles, so a loss aimed from the
round before can fall after the release. The loss is therefore aimed from
the round's own QUIESCE and walk starts. RELEASE comes 95 to 98 cycles
after the start of the last walk that a waiting engine needs, which was the
second or third after QUIESCE in every round seen.

The case was run in Verilator 5.046 on the working tree at commit f04d9f3
with uncommitted changes to the RTL, testbench and model, together with
quiesce_after_revoke and smoke, which passed. quiesce_lost_port fails after
4.73 ms of simulated time and 104 s. Every loss fell inside the wait, with
no late release, and the read after the command followed every abort in five
of the six rounds. The results are listed in the following table, with times
from the command and 98.51 µs for the read in the first round.

====  ======  ===============  ============  ==========  ==========  ======
loss  lead    port 0 engine    EV_PORT_LOST  last abort  read after  result
====  ======  ===============  ============  ==========  ==========  ======
0     15      answered         98.97 µs      100.47 µs   99.21 µs    fail
1     50      not answered     98.24 µs      100.03 µs   100.51 µs   pass
2     90      not answered     98.28 µs      100.09 µs   100.47 µs   pass
3     130     not answered     98.19 µs      99.68 µs    100.10 µs   pass
4     170     not answered     98.18 µs      99.48 µs    99.76 µs    pass
5     210     not answered     95.93 µs      97.71 µs    98.11 µs    pass
====  ======  ===============  ============  ==========  ==========  ======

In loss 0 port 0 went down 2.50 µs into the wait, after its engine had
answered, while the host unit still waited for the other engines. The host
unit holds the wait for a lost port only while its EV_PORT_LOST is unqueued
or an aborted completion is at its input (``loss_hold``). In a first run,
with a lead of 90 cycles and the same failure of loss 0, the probe watched
that signal. It fell once EV_PORT_LOST was queued and rose again 2.06 µs
later, after the wait had ended, so the wait most likely ended in a gap
between two aborted completions. This has not been traced cycle by cycle.
The specification (section 6.6) then promised the order only for a port
lost before its engine answers, while the interface description (section
3.5) promised it for every port lost while the command waits.

An engine now withdraws its answer when its port is lost after it answered,
until it has flushed, and the specification states the rule of the
interface description. On that RTL (commit f04d9f3 with uncommitted
changes) the case passes in Verilator 5.046 in 150 s, with the placement
bench, quiesce_after_revoke, loss_event_queue_full, loss_sync_closed_write,
four_links_down, link_loss_causes and commit_at_region_check.

With ``TB_RACE_TRIGGER_OFF`` every loss came 0.40 to 0.60 µs after the
command, long before the wait, and the case failed. That run had no need on
loss_before_answer yet, so its checks were run again on its output with the
final expectations, which gave the following messages::

    probe loss_in_quiesce: 0, needs >= 6
    probe loss_before_answer: 0, needs >= 3
    0 rounds had aborts posted after the acknowledgement time with no loss, needs 1

In port_disabled_write_open the open write completed with ST_ABORTED and
4,320 bytes placed, then with ST_OK, RP_SYNC_DROPS read 5 and RP_COMPLETIONS
stayed at 1 while the port was disabled. In receive_counters all 146 reads
of the port counters and RP_LOSS_STATE equalled the model, including
RP_MISS_STALLS, and the receive counters of each port added up to the frames
its sender sent (13, 19, 8 and 12).

Each check was seen to fail once. The case or its expectations were changed
as listed in the following table, and each change failed the case with the
message given.

========================  ========================================  ==========================================
case                      change                                    failure
========================  ========================================  ==========================================
loss_event_queue_full     second loss of port 0 expected with       EV_PORT_LOST cause bits 0x8, expected
                          cause bit 2                               within 0x4
loss_event_queue_full     first read expected to hold the first     RP_LOSS_STATE read 0x000C0001, expected
                          loss only                                 0x00040000
loss_event_queue_full     count written back left out               read 0x00080000, expected 0x00080001
loss_sync_closed_write    SYNC restart before the loss removed      0 closes after EV_PORT_LOST and 0 before
                          (a run)                                   it, needs 1 and 1
loss_sync_closed_write    closed write expected with 768 bytes      closed by SYNC with 512 bytes placed
loss_sync_closed_write    one EV_PORT_LOST count lowered by one     reports 1 writes aborted, 2 followed it
                          in the record file
quiesce_lost_port         read before the command taken as the      acknowledged before its EV_PORT_LOST, in
                          read after it                             every round
quiesce_lost_port         five late rounds asked for                4 rounds had aborts after the
                                                                    acknowledgement time, needs 5
port_disabled_write_open  disable write replaced by an enable       the write completed ST_OK at once,
                          (a run)                                   RP_SYNC_DROPS 0, expected 5
port_disabled_write_open  closed write expected with 5,760 bytes    placed 0x10e0, expected 0x1680
receive_counters          RP_MISS_STALLS of port 0 expected as 5    read 0x4, expected 0x5
receive_counters          RP_DUPLICATES of port 1 expected as 2     read 0x3, needs 0x2
========================  ========================================  ==========================================

The full-length case req4_host_commands (DR-27) passed at the same commit
in 221 s for 13.07 ms of simulated time. Port 0 sent 3,200 hit writes of
256 bytes while ports 1 to 3 missed on 1,440-byte writes three pages apart,
at the default limits of 2,304 bytes and 2 pages. Every 15 µs through the
streams the host rewrote 22 leaf entries with the values they held (a
66-word burst) and read four registers, 666 bursts in all. The worst hit
latency was 8.56 µs against the bar of 20 µs, with no RNR, all four ports
at line rate and 99.7 MB/s drained. With the bar lowered to 8.0 µs in the
expectations, the check failed on it.

2.6 Region counters
-------------------

The region counters of release 1.1 (specification, section 6.8) are checked
by the cases in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - case
     - stimulus
     - covers
   * - counters_all_statuses
     - Writes on regions below 256 that end with each status that the
       sender model can cause (0x0 to 0x6; it cannot send a packet out of
       sequence inside a write, so ST_PROTOCOL is not produced), from one
       byte to several pages, and writes on regions 256 and above whose low
       eight index bits are the same. The bytes placed must be counted for
       every status, the violations only for statuses 0x1 to 0x4, and
       regions 256 and above must change nothing. R_VERSION must read
       0x00010003.
     - specification 6.8, interface 5
   * - counters_read_meets_update
     - Four ports stream writes to one region while the host sends reads
       and read-and-clears of it at every core-cycle offset against the
       completions. Each snapshot must equal the model's count of the
       completions below its R_SNAP_SEQUENCE since the last clear, and the
       read-and-clear snapshots and a last read must add up to every
       completion of the region.
     - CR-2, CR-3, interface 7
   * - counters_index_reuse
     - A region is revoked and committed again with a new tag while writes
       of the old key are open, and their packets are replayed after the
       commit, so that some fail with ST_BAD_KEY. The new registration's
       counters must hold only its own completions, and R_STALE_KEYS the
       old ones behind the acknowledgement.
     - CR-1
   * - counters_bridge_reset_reread
     - The bridge clock stops while the answer of a read-and-clear is on
       its way, so that the reset loses it. The host must find the
       snapshot in the holding registers, with its region and bit 24 in
       R_SNAP_STAMP, and the next read-and-clear must hold only the
       completions after it.
     - CR-2, interface 3.6
   * - counters_core_reset
     - Snapshots before and after a stop of the PLL UR reference. The core
       reset number in R_SNAP_STAMP must step by one, the holding
       registers must read zero until the first snapshot after the reset,
       and the counters must restart from zero.
     - CR-5, interface 3.6

Every top-level case that runs writes ends with a counter check. The host
model sends 516 reads back to back once the last completion has arrived
(R_COUNT_READ and R_SNAP_VIOLATIONS of all 256 regions, then
R_SNAP_BYTES_HI, R_SNAP_SEQUENCE, R_SNAP_STAMP and R_STALE_KEYS), which adds
62.98 µs of simulated time to each case. The checker derives the expected
counters from the records that the host received, in stream order, with
each commit at its acknowledgement, each snapshot cut at its
R_SNAP_SEQUENCE and each core reset at its events, and compares every value
read. Two full-length cases read the counters as well. req2_mixed reads
them throughout the run and checks them at the end, and req4_host_commands
reads them among its command bursts and must still meet 20 µs on every hit
write.

In the release run of commit 24a98d8 (record ``runs/release/release-1.1.md``)
all five cases passed with every other top-level case. Their figures are
given in the following table.

============================  ==================================================================
case                          figures
============================  ==================================================================
counters_all_statuses         statuses 0x0 to 0x6 seen on regions 30 to 33 and 0x11E to 0x121,
                              260 snapshots, 1 stale completion
counters_read_meets_update    read arrivals at all nine offsets 0 to 8 of the record period
                              (377 reads, 90 read-and-clears); region 40 gave 19,566 bytes in
                              read-and-clears and 24,514 after them, the 44,080 counted
counters_index_reuse          5 old-key completions behind the new commit, 101 stale in all
counters_bridge_reset_reread  2 read-and-clear answers lost and read back from the holding
                              registers, one with counted completions on both sides of its cut
counters_core_reset           the core reset number stepped by one, the reads waiting at the
                              release answered zero, the first word read 71.7 ns after it
============================  ==================================================================

Each check was seen to fail once. The model fails its unit tests on nine
planted faults (for example ECC counted as a violation, stale bytes added to
the region, a commit that does not clear), and the top-level check, rerun
with a planted fault on the results of smoke, tag_reuse, record_cut_core_reset,
the five cases and both full-length cases, failed with a message naming the
read, the region and the field. Two plants were not seen by the existing
cases: ECC counted as a violation on ecc_double_descriptor, which commits
its regions again and so clears them, and the snapshot fault on
command_cut_bridge_reset, which takes no snapshot during traffic.

2.7 Faults of release 1.1
-------------------------

The cases in the following table were written after release 1.1, from the
specification and the interface specification, one for each fault that was
then seen at the pins. Each fails on the RTL of release 1.1 with the fault
it names.

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - case
     - stimulus and check
     - covers
   * - board_reset_records
     - The card is opened, the ring enabled, and 100 unknown opcodes give
       100 EV_BAD_COMMAND records, then a barrier and a drain of the ring.
       BOARD_RESET_N is then low for 3 µs with ft_clk and the references
       running. After the marker run and the filler the first records must
       be the four EV_CORE_RESET events with sequence numbers 0 to 3, and
       no word from before the reset may follow. A drain after the reset
       must return each word once.
     - specification 3.9 and 7.4, interface 9.1
   * - board_reset_phy
     - 10 ms after configuration BOARD_RESET_N is low for 20 µs.
       PHY_RESET_N must be low at 0.1, 1, 3, 10 and 20 µs into the reset.
     - interface 2.5, pin plan 10.3
   * - sdram_init_refreshes
     - The SDRAM model counts AUTO REFRESH commands between PRECHARGE ALL
       and LOAD MODE REGISTER after configuration, after a board reset and
       after an SDRAM reset. Each must count eight.
     - interface 4 and 9.2
   * - tx_reset_answers
     - Four ports in traffic, and the PLL UL reference stopped for 20, 25
       and 30 µs. From the assertion until the sender restarts, no answer
       may name a PSN behind one named before, and a port that had answered
       must answer again within 10 µs of the release.
     - specification 7.4
   * - stopped_rxc_cause
     - A port's RXC held low at 32 points 500 ns apart, so that some stop
       falls in the last microsecond of a frequency window. Every
       EV_PORT_LOST must carry cause bit 0 alone, and RP_LOSS_STATE no
       bit 17.
     - specification 7.3
   * - drain_sdram_reset_sweep
     - 76 rounds of four whole-stripe drains 1 KB apart in one page, with
       the PLL LL reference stopped 0 to 3 µs after the first in 40 ns steps
       and held 1 to 4 µs, then 24 rounds with two holds 0 to 5.75 µs apart.
       Every stripe must arrive once, under its own PA.
     - interface 3.6, specification 7.4
   * - drain_partial_stripes
     - Drains that start or end inside a stripe, from one byte at a page
       plus 8 to 3,000 bytes, the last 8 bytes of the pool among them. Each
       must return the words covering its range, one record per stripe.
     - specification 3.8
   * - barrier_behind_drains
     - Twelve pairs of a drain and a barrier on an idle card. Every
       acknowledgement must follow the last record of each earlier drain.
       The stream checker applies the same rule to every case.
     - interface 3.2
   * - line_rate_page_jumps
     - Four ports, each sending 1,440-byte writes at line rate over 48
       cached pages of its own, in runs that wrap to a base late in a page
       and then in writes that do not follow each other in VA, while the
       host drains 100 MB/s. RP_RNR_NAKS must not grow and R_WALKS must not
       change.
     - requirement 2, specification 6.1 and 8.4
   * - open_writes_ring_full
     - With the ring full, port 0 sends 40 one-byte writes, and exactly 32
       must be admitted. Then 14 one-byte writes and a write of 100 one-byte
       packets, of which at most 75 frames may be admitted.
     - specification 6.1 rule 5, interface 7
   * - walks_once_per_page
     - Two passes over fresh 48-page regions on four ports, with the second
       write of each round one byte longer, so that its lookup sweeps across
       the prefetch fill of its page. R_WALKS must grow by one per page.
     - specification 6.3

The eleven cases were first run on the RTL of release 1.1 (commit 6847f7d
with the testbench changes), where each failed with its fault, for example
a stale EV_BAD_COMMAND header after the marker run, LOAD MODE REGISTER
after 2 AUTO REFRESH commands, 34 writes admitted where 32 are allowed,
R_WALKS 410 where 384 are expected, and RP_RNR_NAKS rising by 6 on every
port. In the release 1.2 run (clean checkout of commit 1467ad4, record
``runs/release/release-1.2.md``) all eleven passed with the other 48 cases.
Ten of them are in the short set, and board_reset_phy, which simulates the
10 ms power-up reset of the PHYs, runs in ``make top`` only. In that run's
jitter stage board_reset_records failed, because the pool check compared
the ring slots written before the board reset, which R_RING_BASE's reset
leaves in place, with the records of the same sequence numbers after it.
The check now accepts the record of either epoch for such a slot. In the
release 1.3 run (clean checkout of commit 5debbbb, record
``runs/release/release-1.3.md``) all 59 cases passed, and the ten of the
short set passed again in its jitter stage.

The drain monitor of section 1.1 was seen to fail once, on a copy of
``bridge.sv`` whose drain FIFOs took the SDRAM reset directly instead of
through their input stage, so that a stripe's last word could be dropped in
a cycle other than the one in which the channel declines to count it. On
that copy drain_sdram_reset_sweep failed with "channel 1: drain stripe
retired and not kept by the bridge", and the stream checker also found drain
records of the wrong stripes; sdram_reset_replay and drain_across_reset
passed on it.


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
                                     read-back, port counters and RP_LOSS_STATE, bad-command events,
                                     ECC event words, barrier acknowledgement, the port hold from a
                                     loss until its EV_PORT_LOST is queued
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
drains of any aligned PA and length  13 drains of 1 to 2,047 bytes at 8-byte aligned PAs, each
                                     followed by a barrier: one record per stripe with the PA of its
                                     first word and the words covering the range, the barrier's
                                     acknowledgement after the drain's last record
completions and ring                 60 completions upstream and in the ring, equal field by field,
                                     producer index
full ring and consumer bypass        posting stops once the 16 free slots are used, a revoke waits for
                                     the engines, the consumer write releases it
port losses while posting stalls     with the ring and the event queue full: a lost port held down
                                     until its EV_PORT_LOST is queued, an aborted record that left
                                     the engine before the loss posted ahead of the event and the
                                     counted ones after it, a loss before a due EV_PORT_UP reported
                                     after that event, a commit held at its quiesce step until the
                                     lost port's EV_PORT_LOST and aborted record are posted
sync commands                        a sync command has no effect, another word with code 0x06
                                     gives EV_BAD_COMMAND reason 1
records ending in the marker value   a register read returning 0xF35AC3A5, a stripe and a two-word
                                     drain record whose last word has that value, each taken at once
                                     from the filler behind it, with nothing else sent, and no filler
                                     after a record that ends before such a word of its stripe
core reset with a record on the      the host unit stopped inside a record by a full record FIFO,
pins and another half written        part of a completion at the host: the completion is finished,
                                     the completions that had crossed follow in order, the half
                                     written one is dropped, then four EV_CORE_RESET, no markers
bridge reset cuts a record and a     a completion partly at the host and the first word of a
command                              register write read: the marker run, the cut record voided,
                                     EV_BRIDGE_RESET counting 5 commands, the second word (a
                                     register read) not executed, R_CONTROL unchanged, the
                                     completions upstream in accepted order, EV_BRIDGE_RESET naming
                                     the number of the filler
stale sync commands after a bridge   sync commands with the previous number and a register read in
reset                                the chip at the release: a new number in the filler, the read
                                     discarded by the hunt
two bridge resets, the first notice  the second reset after the hunt of the first has read its sync
lost                                 commands, with the host paused: one EV_BRIDGE_RESET, naming the
                                     second reset
answer of a command taken before a   a register read held 3,000 cycles on the register bus across
bridge reset                         the reset: its read data ahead of EV_BRIDGE_RESET
SDRAM reset cuts a stripe            a stripe cut in both channels and read again, 16 stripes whole
                                     and in address order
bridge reset in a drain              with each stripe 600 SDRAM cycles apart and the release inside a
                                     stripe, the stripes of the lost drain discarded and a new
                                     drain's 8 stripes correct
core reset in a drain                the drain record on the pins finished, no further stripe of
                                     that drain, a new drain's 8 stripes correct
===================================  ================================================================

Every marker run must hold 128 markers with those that a voided record
absorbed, the power-up run included, and end in a filler. A filler must
follow every record ending in the marker value and no other record. The run
also requires that TXE_N refused at least one word. The planted faults are given in the following table.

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
posted          the expected posting report of one port 2 completion is inverted
aborted         the order check treats every completion as aborted
ring            one ring word is altered
ring_full       the consumer write frees 7 slots instead of 8
txe             the bridge chip model breaks the two-cycle TXE_N rule
bus_data        the target model returns one R_MDIO_RESULT with bit 0 flipped
bus_write       the target model stores written data with bit 8 flipped
bus_wait        a spurious answer follows each access held for 400 cycles
bus_ro          the host unit's read-only decode is forced low
loss_hold       the host unit's port hold is forced low
up_pending      the host unit's due up events are forced clear
early_abort     the host unit's marks of aborted records that left an engine
                before the loss are forced clear
hunt            the bridge never hunts for sync commands
marker          the marker run ends after one marker
rec_drop        a core reset does not drop the record being written
sdram_drop      an SDRAM reset does not drop the words of a cut stripe
skip            after a bridge reset the drain FIFOs take words from inside a
                stripe (the first-word test is forced, because with Verilator a
                force on the skip flag changes the clean run as well)
purge           stripes without a ticket are never discarded
guard           the host unit issues stripe reads at once after a reset
notice          EV_BRIDGE_RESET reports a count of zero
filler          no filler follows a record whose last word has the marker value
stripe_filler   no filler follows a stripe whose last word has the marker value
number          the bridge reset number is forced to 1
notice_number   EV_BRIDGE_RESET names reset 0
notice_wait     EV_BRIDGE_RESET does not wait for the commands taken before the
                reset
barrier_drain   the host unit's test that the bridge has taken every reserved
                drain word is forced true
drain_keep      the bridge sends every word of a stripe
kept_marker     the bridge's flag for a drain record ending in the marker value
                inside its stripe is forced clear
==============  ===============================================================

3.2 Lookup
----------

``tb/unit/lookup`` holds four benches, each run in Verilator and Icarus. Their
planted faults spoil one expected value, which shows that the check can fail,
and their mutants edit a copy of the RTL.

===============  =====================================================  ======================================  ======================================
bench            cases                                                  planted faults                          mutants
===============  =====================================================  ======================================  ======================================
secded           every single-bit error, every pair of one word and     plant_single, plant_double              none
                 random pairs of the others
region_table     64 descriptors, four ports colliding (800 lookups      data, ecc, rate, scrub, count, event,   scrub not cancelled by a write in
                 in at most 824 cycles), single-bit errors corrected    race                                    flight, scrub not cancelled by a
                 and scrubbed, double-bit errors counted with one                                               colliding host write
                 event, a revoke raced against a corrected lookup at
                 17 cycle offsets
region_counters  every request kind on every region against a model,    data, zero, stray, latency, sweep,      thirteen one-line edits of the counter
                 neighbouring regions and pairs of kinds back to        conserve, answer                        block, among them a violation rule, a
                 back, read-and-clear against an update at every                                                carry, a commit tag and the sweep
                 offset, stale keys, retag by commit, bytes past bit
                 32 and a wrap at 2^48, a core reset at every offset
                 of a request, requests during the sweep
xlate_cache      clear after reset, miss, fill and hit, tag change,     hit, walk, fault, prefetch, rule,       scrub not cancelled, walk in progress
                 directory crossing, five walk faults, prefetch and     void, epoch, sweep, scrub, double,      not voided, prefetch offered by every
                 joined miss, prefetch onto an invalid entry, no        race, order, count                      lookup, candidate lookup taken as a
                 prefetch after a faulting walk or onto a cached                                                miss, lookup checked before a sweep
                 page, four ports colliding, sweeps, a walk voided by                                           not voided, walker answer tag not
                 an invalidate and retried, lookups checked before a                                            compared, walker answer taken in the
                 sweep and granted after its start (voided in the                                               cycle after a read state, fill_coming
                 swept region only), ECC, the sweep raced against a                                             left out of the replay of a miss
                 corrected lookup at 21 cycle offsets, a second port's
                 lookup of a page at 29 offsets around its walk's
                 answer with one walk each (late_lookup, plant late)
===============  =====================================================  ======================================  ======================================

The region_counters bench was written from the interface of the counter
block alone. It drives one request at a time, as the host unit does, and
made 336,271 checks in CI's run of the release (commit 24a98d8). Every
request was answered 4 cycles after it arrived (6 allowed), and a request
in the first cycle after a core reset was answered after 517 cycles, the
513-cycle sweep and the read. The 65,538 updates of 2^32 - 1 bytes to one
region take the byte count through its 2^48 wrap, but violations reach only
65,538 and the stale-key count is not driven to its wrap, because that
would tie the bench to the row layout. All seven bench-side faults and all
thirteen planted edits of the block fail the bench, and an edit that no
longer matches its line fails the run.

3.3 Placement
-------------

``tb/unit/placement`` runs the four placement engines and the write path
against models of the buffer, region table, cache and channels. Every case
runs with seeds 1 and 2. The channel model answers 5% of fences twice, so the
engines must discard repeated acknowledgements in every case. The cases are
listed below.

=========  ================================================================
case       stimulus
=========  ================================================================
page       writes inside one page, random offsets and lengths
straddle   writes across one page boundary
multi      writes of 4,000 to 18,000 bytes in packets of 256 to 1,440 bytes
sweep      every length from 1 to 1,440 bytes at each byte offset in a word
miss       slow translations on the first or second page, short writes behind
errors     bad key, tag, read-only, bounds below and above, exact fit, region
           ECC, 65-bit extents at the top of the VA space, faults and ECC on
           later pages, protocol errors, SYNC inside an open write
fences     slow fence acknowledgements with full fence lists
held       completions held by a stalled posting, with the engine closing no
           further write at ten held writes and a write closed only when its
           completion is posted
lost       a port lost while stalled on a slow walk, then resumed
lost_sync  as lost, with a write closed by a SYNC packet before the loss whose
           fences are answered only after it
retry      retry answers from the cache, and revokes reported by them
quiesce    quiesce requests while packets wait on slow misses
random     mixed lengths, packet sizes and misses
=========  ================================================================

In the two loss cases the port comes back only after the engine has flushed,
as the link monitor allows. The loss count must equal the ST_ABORTED
completions taken from the cycle the engine sees the loss until the port
comes back. The lost port must answer a quiesce request only once all its
completions before the return have been taken, and within 4 cycles of its
flush. In lost_sync the write closed by SYNC must be among those completions.

An Icarus run (``tb_placement_reset.sv``) checks that no control output is
unknown after reset. ``tb/unit/placement/mutants.py`` holds 51 RTL mutants,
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
                 dropped, ACK coalescing by timer and by count, bad FCS, IP      dup, gap, buffer, backlog, walk, first,
                 checksum, UDP port and RX_ER, duplicates and a replayed SYNC    open, desc, loss, start, data, txfcs
                 frame, gap NAK and re-arm, RNR on a nearly full buffer, a
                 3,600-byte backlog, 3 pages ahead, the 33rd open write and a
                 full descriptor FIFO (66 one-byte frames), port disable, loss
                 of RX clock mid-frame within 1.1 µs and SYNC after return, a
                 resolved first page no longer counted ahead
tb_link_monitor  no loss at ±100 ppm with 40 ps jitter for 5 ms each or at       ppm, stop, window, slow, fast, link, int
                 +1.5%, loss on a stopped clock (1.1 µs), 25 MHz and ±3%
                 (32 µs), in-band link down and PHY_INT_N, the cause bits of
                 every loss, and a clock stopped at 40 points of the
                 frequency window (8 in its last µs) reported as bit 0 alone
tb_phy_mgmt      PHY reset timing and host reset request, MDIO write and read,   reset, write, int
                 status reads after PHY_INT_N, no contention, MDC at most
                 2.5 MHz
===============  ==============================================================  ==========================================

3.5 SDRAM channel
-----------------

``tb/unit/sdram`` runs one channel controller through its I/O cells
(``sdram_io``) against a model of two x16 parts. The parts are clocked by
sdram_clk and sample each command one edge after the I/O cells launch it.
Each part computes the read window of the clock plan, section 3.3, from tAC,
tOH, its clock edge and the flight time, and drives the word only ahead of
the whole sdram_clk edges inside it (edge 4 after the launch). The data bus
reads as a poison pattern at every other edge, so a word taken one edge early
or late fails. Its tests are listed below.

===========  ===================================================================
test         checks
===========  ===================================================================
random       masked writes, page-table writes and walker reads, read back
fence        150 fences, each acknowledged once and only after its writes
priority     walker reads of words that queued writes will change, each within
             1 µs with at least 100 writes queued, and a page-table write behind
             a queued write to its word, which must end with the page-table value
drain        drain share of 49 to 52.5 MB/s under full write load, at least
             300 MB/s alone
refresh      refresh rate under load
streams      four streams in one bank on different rows at 70% efficiency or more
reset        SDRAM reset in mid-traffic, every fence and walker read answered,
             array compared with the reference memory
drain_reset  32 SDRAM resets placed 0 to 23 cycles after word 56 of a drain
             stripe, eight of them followed by a second reset within 3 µs: every
             stripe delivered once, whole and in order, with the words of a cut
             stripe dropped as the drain FIFO drops them
inject       commands slipped onto the pins, for the part model's own checks
host         host fences in the priority lane in order, then an SDRAM reset
stripe       40 walker reads sent while drain stripe reads run back to back,
             half of them to the stripes' bank, each answered within 404 ns
             (the one-read bound of 437.5 ns in specification, section 8.3,
             less the 33.3 ns walker step), with every stripe delivered whole
             and in order
===========  ===================================================================

The fault runs rebuild the controller with short tRCD, tRP, tRAS, tWR or tRFC,
a long refresh interval or a high drain token rate, force an early fence, an
early lane answer, no page-table write barrier, no stripe word boundary for
the priority lane or no rewind after reset, hold
walker reads by that barrier (a copy of the channel), take the read word one
edge early or one edge late (copies of the engine), give the part model a
tAC of 8.0 ns, which leaves no edge inside the read window, shorten runs to
one word, issue two AUTO REFRESH commands in the initialization where eight
are required, rewind the drain queue to the core's copy of its retire count or
count a stripe that the reset dropped as retired (copies of the channel and
the queue), and slip a read to a closed bank, an
activate to an open bank and a flipped bit into the part model. Each of the 23
runs must fail, and so must a copy whose change matches nothing. A walker read must return the word as new as the last
page-table write to it, or newer, and at least as new as the array held when
the read entered the channel. It may overtake writes still in the main queue.

3.6 Pin cells
-------------

``tb/prim/tb_io.sv`` runs the I/O cells and PLLs in Icarus and Verilator. It
checks the power-up state of the SDRAM and bridge pins,
reset release after lock, every clock period and the 2.0 ns transmit clock
shift, SDRAM and bridge pins driven, released and captured, RGMII loopback,
loss of the bridge clock, reference pauses of PLL LL while it acquires lock
and a board reset in mid-run. In the pause checks the reference stops for 2
to 8 µs, returns for fewer than the model's 32 lock edges (31 or 12) and
stops again, for 2 to 8 µs or for one missed edge. PLL LL must then lock on
the 32nd edge after the reference returns, with sdram_clk at 7.5 ns, the
SDRAM reset released and the other PLLs locked throughout. The bench has no
planted faults.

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
tb_stats      four port_stats and core_stats on one bus: every counter      counter, pulse, ecc, other,
              address answered by one target, random pulses counted,        unmapped, loss_or,
              reads during counting within the values held, no answer for   loss_ack, loss_race,
              11 other addresses, counters cleared by reset and a read in   loss_saturate
              the first cycle after it. RP_LOSS_STATE: causes ORed and
              counts added per loss, a write-back that keeps a loss
              counted after the read, a write and a loss in one cycle
              (the write taken off first), the count stopping at 0xFFFF
              and cleared by a larger write, writes to the other 31
              offsets not answered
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
flag). Two further clean cases stay in the run. ``unmapped_offsets`` of
tb_stats reads offsets 0x0D to 0x1F of every port block, which no target may
answer. The host unit never sends those addresses.
``event_burst`` of tb_host_edge sends ECC event pulses one to three cycles
apart. The event register holds one event, and a pulse that arrives while it
is full or in the cycle its event is taken is lost, whereas section 6.7 of
the specification raises EV_ECC_DOUBLE for each double-bit error.

3.8 Clock crossings
-------------------

``tb/unit/crossing`` runs ``port_rx`` in Verilator, once as built and once
with the synchronizer jitter of section 1.5, and checks the core copy of the
port counters. The counters reach the core through ``cdc_handshake``, whose
source takes a new snapshot as soon as the previous one is acknowledged. The
counter register is forced to values that the bench steps at the receive
clock edge: one frame, one random counter, every counter, or a carry through
31 bits. At every core edge the copy must equal a value that the counter
held, no older than the last one seen, and the counter must have held it
within the bound of the specification, section 2.3. Without the jitter no
synchronizer takes a cycle more, so that build is held to 7 core_clk and
3 rx_clk cycles instead of 9 and 4. After a core reset the copy must read
zero until the next copy, which must follow the release within 1 µs
(interface, section 5).

The link monitor is held off in the main run, because most of its clock
ratios would count as a lost port. The cases are listed in the following
table.

==============  ===================================================================
case            stimulus and check
==============  ===================================================================
nominal         125 and 90 MHz for 40 µs
random ratios   60 segments of 15 µs, the RX clock period drawn from 6 to 40 ns and
                the core clock period from 8 to 16 ns, a new count in half or all of
                the receive cycles
aligned         equal periods of 10 ns with the receive edges in the time step of
                the core edges, then ratios of 2:1 and 1:2
stopped clock   RXC stopped for 10 µs, the copy a held value throughout and within
                the bound again one bound after the restart
core reset      core resets of 20 cycles and of 1 cycle
receive reset   rx_rst for 2 µs with the clock running, the bound taken from the
                release
monitor         a run of its own at 125 and 90 MHz with the link monitor in charge,
                and a core reset of 20 cycles once the port is up
==============  ===================================================================

The planted faults are listed in the following table. The binary fault
passes without the jitter, as expected, and is run there for the record
only.

=======  ======================================================  =============
fault    change                                                  must fail in
=======  ======================================================  =============
stall    the handshake's destination valid held low for 5 µs     both builds
late     the core register two core cycles later                 both builds
binary   the copy taken through a plain two-flop synchronizer    jitter build
         of the counter register
=======  ======================================================  =============

The bench was run at commit f04d9f3 with uncommitted changes, with seeds 1
to 3. The results are listed in the following table, with the worst lag as
a share of the bound in force.

======  ====  ===================  =========  ==============================
build   seed  core cycles checked  worst lag  first copy after a core reset
======  ====  ===================  =========  ==============================
plain   1     100,817              0.900      83.3 ns
plain   2     93,178               0.900      83.3 ns
plain   3     96,599               0.900      83.3 ns
jitter  1     95,534               0.955      94.5 ns
jitter  2     94,470               0.925      94.5 ns
jitter  3     94,301               0.955      105.6 ns
======  ====  ===================  =========  ==============================

Every planted fault failed where it must. The binary fault failed in the
jitter build on its first torn copy and passed without the jitter.

The monitor case fails in both builds, and it stays in the run. The first
copy came 16.1 µs after the release of the core reset, and as long after
configuration, against the 1 µs of the interface description, section 5.
The source side of the handshake is reset by the receive domain reset, which
the link monitor holds after a core reset until a whole 16 µs frequency
window has passed. The same hold follows every port loss, so a count that
lands as the port is lost reaches the core copy only after the port comes up
again.

The handshake's source is now reset only by the receive clock's own reset
and the core reset, not by the link monitor's hold. On that RTL (commit
f04d9f3 with uncommitted changes) the monitor case passes in both builds,
with the first copy 83.3 ns (plain) and 94.5 ns (jitter) after the release
of the core reset, and every planted fault is still caught.

``tb/unit/common`` sends a counting sequence through ``async_fifo`` (16
entries, written at 125 MHz and read at 90 MHz) with the full flag of either
kind. Phases of a fast writer and a slow reader alternate with the reverse,
so the FIFO fills, takes writes back to back at its full edge and drains, and
every word read must be the next of the sequence. Two copies of the FIFO must
fail: a registered full flag that ignores the write of its own cycle, and a
write that ignores the full flag. In both kinds of flag about 9,700 words
passed, with the FIFO full in about 14,800 write cycles, and both copies
failed on overwritten words.

``tb_clock_stop`` in the same folder releases the read side of
``async_fifo``, of ``frame_fifo`` in both forms and of ``cdc_count`` while
the write clock is still stopped, as a board reset does, and checks that the
reader sees no word or count from before the reset. ``reset_copy`` must
assert with its clock stopped. A copy with the write sides and the reset copy
of release 1.1 fails with 82 errors (the reader takes a stale word).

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
runs with planted faults selected by its constant ``BUG`` (three in the message
model, four in the pipeline model), and the target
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

====  ===========  ============================  ===============  ======================================  =========
id    kind         file                          operator         check                                   status
====  ===========  ============================  ===============  ======================================  =========
M001  rtl          rtl/sdram/sdram_engine.sv     invert_cond      make lint smoke                         line gone
M002  rtl          rtl/core/region_table.sv      drop_term        tb/unit/lookup/run.sh region_table      active
M003  constraints  constraints/atbara.lpf        drop_locate      scripts/check_lpf.py                    active
M004  constraints  constraints/atbara.lpf        io_type_swap     scripts/check_lpf.py                    active
M005  flow         scripts/pack.sh               device_size      scripts/check_flow.py                   active
M006  flow         scripts/pnr.sh                drop_lpf         scripts/check_flow.py                   active
M007  rtl          rtl/common/async_fifo.sv      invert_cond      make lint smoke                         active
M008  rtl          rtl/core/region_counters.sv   ternary_swap     make lint smoke                         active
M009  rtl          rtl/core/region_counters.sv   invert_cond      make lint smoke                         active
====  ===========  ============================  ===============  ======================================  =========

M002 drops the offset from the region table's round-robin pick, so a picked
port is not granted and its request is looked up again. Smoke caught it up
to release 1.1 but passes with it on the RTL of release 1.2, whose checks do
not depend on that timing, so its row names the region table bench, whose
four-port collision case fails on it.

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
misses backing a port up to a full buffer          covered    tb_top: full_buffer_miss, with walks held by an
                                                              SDRAM clock stop, because walks within their
                                                              bound cannot fill the buffer (specification,
                                                              section 6.1)
right bytes and right completion in every case     covered    every case compares its completions, events,
                                                              register reads and the whole pool with the
                                                              model (section 1.3)
reset of each domain alone in mid-traffic, access  covered    tb_top: reset_each_domain, sdram_reset_replay,
in the first cycle after                                      core_reset_sync, ring_recovery,
                                                              power_up_commands, rx_clock_faults
requirement 2 on a full-length run                 covered    make full, req2_256, req2_1440, req2_mixed: all
                                                              four ports at line rate until the pool filled,
                                                              99.995 MB/s or more drained (release run,
                                                              commit 24a98d8, ``runs/sim/full.md``)
requirement 3 on a full-length run                 covered    make full, link_loss: last abort 4.77 to
                                                              18.65 µs after each loss cause (release run,
                                                              commit 24a98d8)
requirement 4 on a full-length run                 covered    make full: worst hit latency 15.83 µs on the
                                                              fills, 6.44, 7.28 and 8.60 µs with misses, walks
                                                              at the limit and host commands with counter
                                                              reads (release run, commit 24a98d8)
90% line coverage                                  covered    make coverage: 98.0% of 3,097 lines (release
                                                              run, commit 24a98d8, ``runs/sim/coverage.md``)
smoke test on the synthesized netlist              covered    make netlist: smoke passes on the netlist of
                                                              commit 24a98d8 (release run)
four-state run with no unknown control output      covered    make icarus: 300 µs of smoke, no sample with an
after reset                                                   unknown control output (release run, commit
                                                              24a98d8)
byte and violation counters for the first 256      covered    the five cases of section 2.6 and the counter
regions, each unit growing by at most a tenth                 check at the end of every case (release run,
                                                              commit 24a98d8), the region_counters bench
                                                              (section 3.2), and the growth check of section 9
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
req4_host_commands              DR-27   full-length case
==============================  ======  =====================================================

9 Flow status
=============

The following table records the state of the verification targets in the
release run, ``make release`` on a clean checkout of commit 24a98d8 with an
empty build folder (record ``runs/release/release-1.1.md``).

========================  =============================================================
target                    state
========================  =============================================================
``make ci``               Passes, 10 of 10 groups (16.7 min beside the other stages).
``make unit``             Every bench passes and catches each of its planted faults
                          in that run's CI.
``make top``              48 of 48 cases pass (10.3 min).
``make full``             13 of 13 cases pass every bar (106.0 min, four at a time).
``make jitter``           25 of 25 cases pass with the jitter, link_loss at full length
                          among them (12.8 min).
``make coverage``         98.0% of 3,097 lines, every case passing its checks.
``make netlist``          Smoke passes on the release netlist (45.9 min).
``make icarus``           No unknown control output in 300 µs of smoke.
``make model``            Both models pass and all seven planted faults are caught.
``make unit-mutants``     44 of 44 caught.
``make ooc``              13 of 13 units meet their targets.
``make growth``           Region table +180 LUTs and +2 EBRs, host unit +227 LUTs
                          and no EBR, every unit clock met.
``make pnr``              All four seeds meet every clock with hold skew and
                          crossings (core_clk 90.57 to 97.54 MHz).
========================  =============================================================

The growth check places the two units that carry the region counters out of
context with ``scripts/ooc.sh`` and the static placer, on the RTL of commit
7ec8424 (release 1.0) and on the checkout, and judges the growth against the
limits of the specification, section 8.7. Its figures are given in the
following table (LUTs are nextpnr's TRELLIS_COMB cells and EBRs its DP16KD
cells).

============  ===================  ===================  ===================  ========================================
unit          before               after                bar                  clocks after (MHz)
============  ===================  ===================  ===================  ========================================
region_table  1,371 LUTs, 32 EBRs  1,551 LUTs, 34 EBRs  1,571 LUTs, 35 EBRs  clk 147.08 (120)
host_block    4,912 LUTs, 5 EBRs   5,139 LUTs, 5 EBRs   5,362 LUTs, 5 EBRs   bridge_clk 139.65 (133.01), core_clk
                                                                             130.41 (120), sdram_clk 215.56 (178.03)
============  ===================  ===================  ===================  ========================================

The host unit's figure after includes the registered full flag that commit
a887ff5 added to ``async_fifo`` (24 LUTs, ``runs/ooc/counters.md``).
