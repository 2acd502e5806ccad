.. ============================================================================
.. verification.rst : verification plan and status
.. ============================================================================

#################
Verification plan
#################

1 Top-level testbench
=====================

The top-level testbench (``tb/top/tb_top.sv``) drives ``atbara_top`` at its
pins. Behavioral models stand for the four PHYs with their senders, the two
SDRAM channels and the USB FIFO bridge. A case is a Python script that builds
a command script for the testbench and, through the bit-exact reference model
of check, walk and split, the completions and memory contents that the card
must produce. After the run a checker compares the two. The same testbench
builds in Verilator and in Icarus.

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
                                          down. The sender builds Ethernet, IPv4, UDP and
                                          transport headers with a correct FCS, splits each
                                          write into packets and runs go-back-N with a window
                                          of 32 packets. A NAK or RNR rewinds it to the PSN
                                          given, an RNR also holds it for 2 µs, and 200 µs
                                          without progress rewinds it to the oldest
                                          unacknowledged packet. The first packet carries
                                          SYNC. Frames from the card are checked for preamble,
                                          FCS and opcode.
SDRAM channel (2)     tb_sdram.sv         A 32-bit SDR channel of two 256 Mb x16 parts. It
                                          checks tRCD, tRP, tRAS (minimum and maximum), tRC,
                                          tRRD, tWR, tRFC and tMRD, the initialization
                                          sequence, CAS latency 2 or 3, commands to open or
                                          closed banks, and the refresh rate with eight
                                          refreshes postponed. Read data change tOH after the
                                          edge and are valid tAC after it, with a board delay
                                          of 4.0 ns added to both. The inverted word is driven
                                          in between, so a read captured too early fails.
                                          Unwritten words read as a background pattern.
Bridge and host       tb_ft_host.sv       A 245 synchronous FIFO at 100 MHz with 3.0 ns clock
                                          to output. It feeds the host-to-card stream from the
                                          script, parses every upstream record and flags a
                                          partial word or an unknown record. Each completion is
                                          logged with its arrival time.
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
====================  ==================  ====================================================

The board delay of 4.0 ns lies inside the 3.0 to 5.0 ns assumed in the clock
and reset plan, section 3.3. The SDRAM model maps its array back to physical
addresses with the same channel function as the card, so a page dump reads the
bytes where the card must have placed them.

1.2 Case scripts
----------------

A case file in ``tests/cases/top/`` defines ``build(case)`` and calls the
builder of ``refmodel/atbara_ref/case.py``. The builder writes the script as
32-bit words, each operation being ``{op[7:0], arg[23:0]}`` followed by its
operands, as listed in the following table.

====  ==========  =========================================================
op    name        effect
====  ==========  =========================================================
0x00  END         dump the listed pages and write the result files
0x01  HOST n      the next n words go to the host-to-card stream
0x02  WRITE port  the next 6 words (write id, key, VA high and low, total
                  length, bytes per packet) are queued on the port's sender
0x03  WAIT_IDLE   every queued write sent, acknowledged and completed
0x04  WAIT_ACKS   the given number of command acknowledgements received
0x05  DELAY n     n bridge clock cycles
0x06  DUMP ppn    page added to the end-of-run dump
0x07  READS n     the given number of register read records received
0x20  FLIP        one or two bits of a stored descriptor or cached
                  translation are inverted (operand word: bit numbers)
0x21  STUCK       one bit of a stored word reads as one until UNSTUCK
0x22  UNSTUCK     the stuck bit is released
====  ==========  =========================================================

The card has no error-injection register, so FLIP and STUCK deposit the error
into the inferred arrays of ``region_table`` and ``xlate_cache``, which stand
for their EBRs in simulation. The deposit is made at a falling core clock
edge. The model follows FLIP (a corrected read is counted and scrubbed, an
uncorrectable one fails the write, is counted and raises EV_ECC_DOUBLE, and
a cache entry is invalidated while a descriptor keeps failing until it is
committed again). It does not follow STUCK, for which a case gives ranges.
Every script ends with reads of R_ECC_CORRECTED and R_ECC_DOUBLE.

The builder offers register writes, page-table writes, two-level page tables,
descriptor commits and revokes (each waiting for its acknowledgement by
default), register reads with an expected value under a mask, writes, waits,
delays and page dumps. A descriptor that the model
refuses is listed instead of waited for. A write can be marked as a hit, and a
case can set a completion latency limit for its hits, and a time-out longer than
the one given to the run. Payload bytes and the
background of unwritten memory come from one pattern shared by the testbench
and the model (``tb/top/tb_pattern.svh``).

1.3 Checks
----------

A case passes only when every check in the following table passes.

=====================  =============================================================
check                  fails when
=====================  =============================================================
testbench status       an SDRAM timing or protocol violation, a bridge bus error, a
                       malformed frame from the card, an MDIO error at a PHY model,
                       a bad script word, or the time-out (3,000 µs by default, or
                       the case's own when longer)
completions            a port's completions differ from the model's in number, order
                       or any field (status, write id, key, VA, length, bytes placed)
sequence numbers       the completion and event records together do not carry the
                       sequence numbers 0 to n - 1, or a port's completions do not
                       carry increasing ones
memory                 any 64-bit word of a dumped page differs from the model
pool                   a byte written anywhere in the pool differs from the model,
                       a byte the model writes is not written, or a byte outside
                       the model's set is written. Ring words must equal the
                       host's copy of the record with that sequence number. A
                       write racing a page move must lie whole on exactly one of
                       its pages.
events                 the event records of a source differ from the model's in
                       number, order, code, info or words w2 to w6
register reads         an answer is missing, is for another address, or holds a
                       value other than the model's (or outside the case's range)
scrub race             a case with a stuck bit reached the scrub window fewer
                       times than it asks, or a lookup returned the translation
                       that the sweep had invalidated
acknowledgements       the number of command acknowledgements differs
latency                a hit write's completion arrives later than the case's limit
                       after the last FCS byte of its last frame
register reads         a read with an expected value is missing, has another
                       address or differs under its mask
=====================  =============================================================

The SDRAM models record every byte lane written by a WRITE with its DQM bit
low, so the pool check covers the whole 128 MB and not only dumped pages. A
case can name pages whose bytes it cannot predict, and the check lists them.
Each check of the pool, events and register reads fails on the faults planted
by ``CHECK_PLANT`` (pool_value, pool_missing, pool_stray, event_missing,
read_value, ecc_count), which ``refmodel/tests/test_run_checks.py`` runs on a
made-up run.

1.4 Running
-----------

``scripts/sim_top.sh`` builds the testbench once per content key of its
sources and runs each case named on its command line. Runs go to
``build/top/<simulator>/<case>/``. The make targets are listed below.

===============  ==========  ==================================================
target           in CI       cases
===============  ==========  ==================================================
``make smoke``   yes         smoke, tag_reuse and walks_ahead in Verilator
``make top``     no          every file of ``tests/cases/top/``
``make full``    no          every file of ``tests/cases/full/``, 20,000 µs
                             time-out
``make icarus``  no          smoke in Icarus
===============  ==========  ==================================================

2 Top-level cases
=================

The cases that exist are listed in the following table.

=============  ================================================================  ==========================
case           stimulus                                                          covers
=============  ================================================================  ==========================
smoke          Four ports, ten writes each, on an unaligned region of 11         main write path, failed
               pages with one page unmapped: within one page, across one page    writes
               boundary (600 bytes), over three pages (10,000 bytes), two hits
               after the fill, a revoked key, a read-only region, one byte
               past the region end, a translation fault in the third packet
               and a one-byte write. All 48 data pages are dumped.
tag_reuse      Each port fills the cache with two pages of a region, the         DR-21
               region is revoked and registered again with the same index and
               tag on a new page table, and two more writes follow. Old and new
               pages are dumped, so a stale translation shows as bytes on an
               old page.
walks_ahead    After page 0 is cached, 24 rounds per port of a miss two pages    DR-9, DR-22,
               ahead (out of prefetch reach) followed by a hit on page 0, at     requirement 4 (short)
               the default admission limits. Hit completions must arrive within
               20 µs.
phy_registers  After the PHYs' 10 ms power-up reset, four rounds of MDIO frames  PHY management
               on all four PHYs through R_MDIO_COMMAND: the interrupt mask
               written to link changes, both identifiers read, the mask read
               back. Each round's R_MDIO_RESULT is read after 35 µs and
               compared with its sequence number, register and data, then
               R_PHY_INT_STATUS (empty), R_MDIO_COMMAND and R_PHY_CONTROL.
               It runs 10.6 ms of simulated time (138 s in Verilator), so it
               is left out of ``make smoke``.
=============  ================================================================  ==========================

The last run of the three cases in Verilator gave the following figures.

===========  ===========  =============  ===========  ==============  ==============  ==========
case         completions  words checked  simulated    largest         NAK per port    wall time
                                                      latency
===========  ===========  =============  ===========  ==============  ==============  ==========
smoke        40           24,576         1.81 ms      9.53 µs         0 0 0 0         20 s
tag_reuse    16           8,192          1.33 ms      5.85 µs         0 0 0 0         14 s
walks_ahead  196          12,288         0.76 ms      3.60 µs         0 0 1 1         10 s
===========  ===========  =============  ===========  ==============  ==============  ==========

The latency limit applies only in walks_ahead. Its ports 2 and 3 each drew one
RNR and one NAK. Note that walks_ahead dumps only pages 0 to 5 of each port's
50, so the bytes of 22 of the 24 miss writes per port are not compared. Their
completions are.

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
each with the case that must catch it, but no make target runs it.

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
                 full descriptor FIFO (65 one-byte frames), port disable, loss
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
Each counterexample is kept as a planted fault and has a planned top-level
case (section 8).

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
An item is covered only when a test that exists checks it.

=================================================  =========  =================================================
item                                               status     test
=================================================  =========  =================================================
write straddling one page                          covered    tb_top: smoke, tb/unit/placement: straddle
write over several pages                           covered    tb_top: smoke (three pages),
                                                              tb/unit/placement: multi
revoked key                                        covered    tb_top: smoke and tag_reuse
read-only region                                   covered    tb_top: smoke
out-of-bounds length                               covered    tb_top: smoke (one byte past the end),
                                                              tb/unit/placement: errors
double-bit error                                   open       unit only (lookup, placement: errors). The
                                                              script cannot flip a stored bit, and the model
                                                              has no ECC status.
single-bit error corrected and counted             open       unit only (lookup)
misses backing a port up to a full buffer          open       tb_top: walks_ahead backs ports up only to the
                                                              default admission limits
right bytes and right completion in every case     open       every tb_top case checks its completions and
                                                              dumped pages, but walks_ahead dumps 6 of 50
                                                              pages per port
reset of each domain alone in mid-traffic, access  open       unit only (sdram: reset and host, RX clock loss
in the first cycle after                                      in port: tb_port). The script has no reset
                                                              control.
requirement 2 on a full-length run                 open       no full-length case exists
requirement 3 on a full-length run                 open       detection times in tb/unit/port:
                                                              tb_link_monitor only
requirement 4 on a full-length run                 open       checked on short runs in tb_top: walks_ahead
90% line coverage                                  open       ``make coverage`` has no recipe
smoke test on the synthesized netlist              open       ``make netlist`` has no recipe
four-state run with no unknown control output      open       ``make icarus`` runs smoke in Icarus without an
after reset                                                   output check. Unit level in placement and pin
                                                              cells.
=================================================  =========  =================================================

8 Planned cases
===============

The top-level cases still planned are listed below with their source. Where
the last column names a facility, the testbench, the script or the checker
needs that addition first.

=====================================  ===========  ====================================================
case                                   source       needs
=====================================  ===========  ====================================================
drain_burst_full_rate                  DR-1         full length, host read pattern from the script
stride_sweep                           DR-2         full length, per-channel counters read back
cdc_random_delay                       DR-3         random synchronizer delays in simulation
rx_clock_faults                        DR-4         PHY clock controls from the script
pte_write_then_invalidate_then_miss    DR-5, M-3    none
descriptor_extent_overflow             DR-6         event records in the checker
reset_each_domain                      DR-7         per-domain reset control
scrub_after_invalidate_same_index      DR-8, M-4    stored bit flips, ECC in the model
backlog_latency                        DR-9         none, the limit is a register
four_links_down                        DR-10        PHY_INT_N and link status controls, aborts in model
abort_small_writes                     DR-11        link loss control, aborts in model
ring_recovery                          DR-12        bridge reset control, ring drain check
one_bank_lockstep                      DR-13        full length
prefetch_region_end                    DR-14        none
recovery_walk_bound                    DR-15        walk time measurement
fence_nonblocking                      DR-16        full length
tiny_packets_backlog                   DR-17        none
host_read_pause                        DR-18        host read control from the script
torn_update_sweep                      DR-19        lookups timed against the rewrite
hash_lockstep_regions                  DR-20        walk counter read back
ring_full_revoke                       DR-23        consumer index control
sdram_reset_replay                     DR-24        SDRAM reset control
core_reset_sync                        DR-25        core reset control, event records in the checker
revoke_while_miss_queued               M-1          revoke timed against a queued miss
sync_retransmit_after_ack_loss         M-2          ACK drop in the PHY model
revoke_at_miss_compare                 M-5          revoke timed against a miss compare
invalidate_during_walk_fill            M-6          invalidate timed against a walk
=====================================  ===========  ====================================================

Of the five cases of the second review, DR-21 and DR-22 have top-level cases
(tag_reuse and walks_ahead). DR-23, DR-24 and DR-25 have none yet.

9 Flow status
=============

The following table records the state of the verification targets as read
from the repository.

========================  =============================================================
target                    state
========================  =============================================================
``make unit``             The pin cell bench no longer elaborates, because it reads
                          ``u_bridge.g_bus[i].tri_q``, which the bridge I/O cells no
                          longer have (72 errors in Icarus). The two SDRAM entries
                          build into one folder at the same time, and the last run
                          failed in that build. The register bus entry fails on its
                          two known misses (section 3.7).
``make top``              Includes ``tests/cases/top/common.py``, which has no
                          ``build()``, so the run stops at that file.
``make full``             ``tests/cases/full/`` does not exist, so the run fails with
                          no case.
``make coverage``         No recipe, so it succeeds without running anything.
``make netlist``          No recipe, so it succeeds without running anything.
``make ooc``              Calls ``scripts/ooc_all.sh``, which does not exist.
========================  =============================================================
