.. ============================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ============================================================================

#############
Design review
#############

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it, recomputed its budgets and reported only faults they could
show with a failing case. Twenty faults remained after merging duplicates
(DR-1 to DR-20). A second review of the revised plan found five more (DR-21
to DR-25). Every fix is part of the specification, and the section that
carries it is named in the table.

The registered stages between the core and the host unit and the register
bus, added to close the core clock on the full device, were reviewed in the
same way, and nine faults were found (DR-26 to DR-34).

After the change that lets a host recover from a reset of any one clock
domain, the host stream recovery rules were reviewed in the same way by a
reviewer given only the requirements and the interface specification with
the specification sections it cites. Twenty-one faults were found (HR-1 to
HR-21, eight high, nine medium and four low). Four were fixed in the logic,
eleven by host rules or wording in the documents, and three were already
handled by the design and only misstated. Three were not fixed, each for
the reason given in its row.

The per-region counters of release 1.1 were reviewed in the same way by a
reviewer given only the requirements and the plan. Five faults were found
(CR-1 to CR-5, three medium and two low), and each is fixed in the
specification and the logic. Their tests are in the verification plan,
section 2.6, and passed in the release 1.1 run (commit 24a98d8).

Twelve faults of release 1.1 were later shown at the pins of the top level
with legal input, and two checks of the release bar were found weaker than
the bar (RF-1 to RF-12). The placement bench, strengthened for RF-8, then
found a thirteenth (RF-13). Each is fixed in release 1.2, and each top-level
case named below fails on the RTL of release 1.1 (verification plan, section
2.7).

The protocol models found five further faults that no review row already
holds (M-1, M-2, M-5, M-6 and M-7 of the protocol models, section 5). They are
listed after the review rows. M-3 is the fault of DR-5 and M-4 the fault of
DR-8, so their planted forms are named in those rows.

The test column names the tests that exist and check the failing case or a
part of it. Where a top-level case is still planned, the tests named before it
cover only part of the failing case, and the planned case covers the rest.
Top-level cases are named ``tb_top: case``, unit testbench cases
``tb/unit/bench: case``, and planted faults by their name in the bench. The
verification plan gives the content of every test.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 25 32

   * - id
     - failing case
     - severity
     - fix
     - test
   * - DR-1
     - A host reading in bursts at 400 MB/s leaves 346.7 MB/s for 468.1 MB/s
       of placement, and the buffers fill in about 0.5 ms.
     - high
     - Walker reads first, writes second, drain last, with a metered drain
       share of 100 MB/s (section 6.4).
     - Drain share per channel under full write load in
       ``tb/unit/sdram: drain`` (fault ``token``). Full-length case
       ``tb_top: drain_burst_full_rate``.
   * - DR-2
     - Channel select by PA bit 8, which equals VA bit 8. 256-byte writes at
       a 512-byte stride put 411.6 MB/s on one channel of 373.3 MB/s.
     - high
     - Channel from the parity of PA[26:8] (section 4), so every PPN bit
       takes part and strides of 64 KB and more alternate as well.
     - Strides of 256 bytes to 64 KB balanced in the reference model
       (``test_strided_stream_is_balanced``). Full-length case
       ``tb_top: stride_sweep``.
   * - DR-3
     - A frame commit moved a Gray pointer by a whole frame in one cycle, so
       the core could sample a pointer 508 bytes off.
     - high
     - Frames commit as one descriptor, and freed space returns one word per
       cycle (section 2.3).
     - Descriptors and buffer words across the crossing in
       ``tb/unit/port: tb_port``. CI's top-level cases and the full-length
       cases ``short_check`` and ``link_loss`` built with a random extra
       cycle per synchronized bit change (``sim_top.sh -j``, seeds 1 to 3).
       ``tb/unit/crossing: tb_counter_copy`` with jitter (fault ``binary``).
       The top-level cases pass on copies with binary crossings, so only the
       unit bench shows Gray coding.
   * - DR-4
     - A 1% check over 1 µs cannot be resolved by counting edges, so healthy
       ports were declared lost.
     - high
     - Dead clock after 1 µs, frequency within 2% over 16 µs (section 7.3).
     - ``tb/unit/port: tb_link_monitor`` (±100 ppm with jitter for 5 ms
       each, stop, 25 MHz, ±3%), ``tb_top: rx_clock_faults``,
       ``tb_top: link_loss_causes``.
   * - DR-5
     - An invalidate could overtake the page-table write it depends on, and a
       walk then refilled the old PPN.
     - high
     - One ordered command stream. Commits and invalidates wait for a host
       fence behind earlier page-table writes (section 6.6).
     - ``tb/unit/host`` (fault ``early_fence``), ``tb/unit/sdram: host``
       (fault ``early_lane``), ``transport.m`` BUG 1 (M-3),
       ``tb_top: pte_write_then_invalidate_then_miss``.
   * - DR-6
     - An unaligned region of nearly 2^30 bytes has a last page number of
       2^18, which wraps and overwrites its first page.
     - high
     - Such a descriptor is refused at commit (section 3.4).
     - ``tb/unit/host`` refusal and limit (fault ``dr6``), reference model
       ``test_extent_limit``, ``tb_top: descriptor_extent_overflow``, the
       refused descriptor in ``tb_top: smoke``.
   * - DR-7
     - A reset of one domain left the other side's FIFO pointers, so an
       SDRAM reset lost walker reads and an RX reset replayed stale
       descriptors.
     - high
     - Flush from the side that stays up, retire on response, replay after
       an SDRAM reset (section 7.4).
     - ``tb/unit/sdram: reset`` (fault ``norewind``), RX clock loss
       in ``tb/unit/port: tb_port``, ``tb_top: reset_each_domain``,
       ``tb_top: rx_clock_faults``, ``tb_top: sdram_reset_replay``.
   * - DR-8
     - A scrub write 44 ns after its read restored a revoke or invalidate
       written in between.
     - high
     - The scrub is cancelled when another write to the entry was issued
       since the read (section 6.7).
     - Offset sweeps in ``tb/unit/lookup: region_table`` and
       ``xlate_cache`` with their mutants, ``lookup.m`` BUG 1 (M-4),
       ``tb_top: scrub_after_invalidate_same_index``, whose invalidate is
       triggered from the port lookups of the stuck entry.
   * - DR-9
     - Hit writes behind a miss that filled the buffer waited 54 µs for
       15 KB of backlog.
     - medium
     - Backlog limit, now 2,304 bytes together with the walk limit of DR-22
       (section 8.4).
     - Hit latency at the default limits in ``tb_top: walks_ahead``, RNR at
       the limit in ``tb/unit/port: tb_port``, ``tb_top: backlog_latency``
       at the default and the largest backlog limit.
   * - DR-10
     - Four links lost together needed four serial MDIO reads, and the last
       abort ended near 119 µs.
     - medium
     - One MDIO per PHY, abort started by PHY_INT_N (section 7.3).
     - ``tb/unit/port: tb_phy_mgmt``, INT_N in
       ``tb_link_monitor``, ``tb_top: four_links_down``.
   * - DR-11
     - A full buffer of small writes held about 412 open writes, and their
       aborts took 132 µs for four ports.
     - medium
     - At most 32 open writes per port, aborted records below others
       (sections 6.1 and 8.5).
     - 33rd open write in ``tb/unit/port: tb_port``,
       ``tb/unit/placement: lost``, ``tb/unit/host`` (fault ``aborted``),
       ``tb_top: abort_small_writes``.
   * - DR-12
     - Records kept on chip for a bridge reset covered only 318 µs, less
       than a host acknowledgement round trip.
     - medium
     - Sequence numbers and a 65,536-record ring in the pool (section 6.5).
     - ring records against upstream records in ``tb/unit/host``
       (faults ``ring``, ``cpl``), ``tb_top: ring_recovery``.
   * - DR-13
     - Ports interleaved word by word in one bank needed a row change per
       word, about 20% efficiency.
     - high
     - Runs of one stripe granted whole. Worst case 72.8% (section 8.2).
     - ``tb/unit/sdram: streams`` (fault ``short_runs``). Full-length case
       ``tb_top: one_bank_lockstep``.
   * - DR-14
     - A prefetch past a region end found an invalid entry and failed the
       write.
     - medium
     - Prefetch only inside the region, and a prefetch fault is dropped
       (section 6.3).
     - Prefetch onto an invalid entry in ``tb/unit/lookup: xlate_cache``.
       ``tb_top: prefetch_region_end``, which passes in the release run at
       commit 7ec8424 and fails only in the line-coverage build, a simulator
       fault listed in the README's known issues.
   * - DR-15
     - Walker reads queued behind data writes, each read waiting about
       12.7 µs.
     - medium
     - Priority lane served at a word boundary. Walk bound 0.90 µs, four
       ports 4.49 µs (section 8.3).
     - Walker reads within 1 µs with at least 100 writes queued in
       ``tb/unit/sdram: priority``. ``tb_top: recovery_walk_bound``, which
       passes in the release run at commit 7ec8424 (longest walk 0.789 µs
       at commit f04d9f3, verification plan section 2.5).
   * - DR-16
     - A port waiting for each fence dropped to about 35 MB/s during a
       neighbour's recovery.
     - medium
     - Fences do not block, and eight writes wait in each fence list
       (section 6.5).
     - ``tb/unit/placement: fences`` and its fence mutants. Full-length case
       ``tb_top: fence_nonblocking``.
   * - DR-17
     - With small frames the descriptor FIFO overflowed before the buffer
       filled.
     - medium
     - Admission needs a free slot of 64 (section 6.1).
     - 65 one-byte frames in ``tb/unit/port: tb_port`` (broken input
       ``desc``), ``tb_top: tiny_packets_backlog``.
   * - DR-18
     - A drain read without reserved space stalled its channel when the
       host paused.
     - medium
     - Drain reads issued only with reserved FIFO space (section 6.4).
     - Drain with the host paused in ``tb/unit/host`` (faults
       ``overflow``, ``drain_data``). Full-length case
       ``tb_top: host_read_pause``.
   * - DR-19
     - A descriptor or page-table entry written in parts could be read torn,
       and a read could pass a queued write.
     - medium
     - Staging and one commit, whole 64-bit entries, reads behind queued
       writes (sections 6.4 and 6.6).
     - ``tb/unit/sdram: priority`` (faults ``nobarrier``,
       ``hazard``), whole-word entries in ``tb/unit/host``,
       ``tb_top: torn_update_sweep``.
   * - DR-20
     - An XOR cache hash collided sequential pages of neighbouring regions,
       a PPN could name a page past the pool, and the return path had no
       answer opcodes.
     - low
     - Added hash, PPN limit, ACK, NAK and RNR opcodes (sections 3.2, 3.5
       and 3.6).
     - Reference model hash and pool tests, pool faults in
       ``tb/unit/lookup: xlate_cache``, answers in ``tb/unit/port:
       tb_port``, ``tb_top: hash_lockstep_regions``.
   * - DR-21
     - The key tag repeats after 4,096 registrations of an index, so a
       translation cached for the old region could serve the new one.
     - high
     - Every commit and invalidate sweeps all 8,192 entries and is
       acknowledged after the sweep and the old placements (section 7.2).
     - ``tb_top: tag_reuse``, sweeps in ``tb/unit/lookup: xlate_cache``,
       ``tb/unit/host`` (fault ``quiesce``).
   * - DR-22
     - The backlog limit counted bytes but not walks, and with limits of
       3.6 KB and 3 pages a hit write could take 26.6 µs.
     - medium
     - Admission also limits pages ahead. Defaults are 2 pages and 2,304
       bytes (2,944 before DR-26), not 3 pages (section 8.4).
     - ``tb_top: walks_ahead``, walk limit in ``tb/unit/port: tb_port``
       (broken input ``walk``).
   * - DR-23
     - A revoke waiting for placements blocked a consumer-index write queued
       behind it, while the placements waited for ring space.
     - high
     - Consumer-index writes bypass the command stream, and a full ring
       stalls without overwriting (section 6.5).
     - ``tb/unit/host`` full ring (fault ``ring_full``).
       ``tb_top: ring_full_revoke``, whose consumer write is triggered from
       the revoke's sweep and must land while the revoke is in progress.
   * - DR-24
     - An SDRAM reset could lose or repeat a fence acknowledgement or a
       walker read response.
     - high
     - Retire only after the response is taken, discard repeats by tag
       (sections 6.4 and 7.4).
     - ``tb/unit/sdram: reset`` and ``host``, repeated fence answers
       in ``tb/unit/placement``, ``tb_top: sdram_reset_replay``.
   * - DR-25
     - A core reset silently lost writes that had been acknowledged to the
       sender.
     - high
     - Ports accept only SYNC after a core reset, and EV_CORE_RESET is
       posted per port (section 7.4).
     - EV_CORE_RESET in ``tb/unit/host``, SYNC wait in
       ``tb/unit/port: tb_port``, ``tb_top: core_reset_sync``.
   * - RF-1
     - A board reset stops every PLL, so the write sides of the record and
       drain FIFOs, cleared on their stopped clocks, kept their pointers. The
       bridge side left reset first and sent words of records from before
       the reset after the marker run.
     - high
     - Every reset copy asserts at once and releases on its clock, and the
       crossing FIFOs and counts clear both sides at the assertion. Every
       crossing was checked for the same assumption (clock and reset plan,
       section 4, specification, section 7.4).
     - ``tb_top: board_reset_records``, ``tb/unit/common: tb_clock_stop``.
   * - RF-2
     - After an SDRAM reset the drain queue rewound to the core's lagging
       copy of its retire count, so a stripe already kept was read again
       and sent under the next request's PA.
     - high
     - The SDRAM side keeps the drain queue's retire count through the
       SDRAM reset and replays from it (specification, section 7.4).
     - ``tb_top: drain_sdram_reset_sweep``, ``tb/unit/sdram: drain_reset``,
       faults ``drain_lag`` and ``drain_cut``.
   * - RF-3
     - A drain that did not start and end on a stripe boundary was refused
       with EV_BAD_COMMAND reason 4.
     - medium
     - Drains of any 8-byte aligned range return the words covering it, one
       record per stripe (specification, sections 3.8 and 6.6).
     - ``tb_top: drain_partial_stripes``, ``tb/unit/host`` partial drains.
   * - RF-4
     - A barrier was acknowledged once its drains' stripe reads had entered
       the channel queues, ahead of the drain data.
     - medium
     - The barrier also waits until the bridge has taken every reserved
       drain word (specification, section 6.6).
     - ``tb_top: barrier_behind_drains`` and the stream checker's order rule
       in every case, fault ``barrier_drain``.
   * - RF-5
     - 1,440-byte writes on cached pages drew RNR at line rate when a frame
       entered a new page and crossed into the next, because every page a
       waiting frame touched counted as a possible walk.
     - high
     - A frame's first page stops counting once the engine has its
       translation (specification, sections 6.1 and 8.4).
     - ``tb_top: line_rate_page_jumps``, ``tb/unit/port`` broken input
       ``first``.
   * - RF-6
     - Each SDRAM initialization issued two AUTO REFRESH commands where eight
       are specified.
     - medium
     - Eight, from a 4-bit count (interface, sections 4 and 9.2).
     - ``tb_top: sdram_init_refreshes``, fault ``two_refreshes``.
   * - RF-7
     - After a transmit clock reset the ports sent the answers requested
       during the hold, because the reply FIFO's write side was not reset
       with its read side.
     - medium
     - The transmit reset holds the write side, and each port sends one
       current answer after the release (specification, section 7.4).
     - ``tb_top: tx_reset_answers``.
   * - RF-8
     - Completed writes waiting in the completion stage and the queue's
       register were counted neither as open writes nor in the engine's limit
       of ten, so 34 writes were admitted where 32 are allowed.
     - medium
     - The host unit reports each posted completion back to its engine,
       which holds the write until then (specification, section 6.1).
     - ``tb_top: open_writes_ring_full``, ``tb/unit/placement: held``.
   * - RF-9
     - A demand miss still in the lookup pipeline when a walk filled its page
       walked the page again.
     - low
     - Such a miss is replayed from its request slot (specification,
       section 6.3).
     - ``tb_top: walks_once_per_page``, ``tb/unit/lookup: late_lookup``.
   * - RF-10
     - A receive clock stopped late in the frequency window was reported as a
       frequency fault.
     - low
     - A window verdict taken without an RX edge waits for the next edge and
       is dropped when the clock is found stopped (specification, section
       7.3).
     - ``tb_top: stopped_rxc_cause``, ``tb_link_monitor`` broken input
       ``window``.
   * - RF-11
     - PHY_RESET_N stayed high during a board reset, because it came from a
       core_clk register.
     - medium
     - PHY_RESET_N is gated by BOARD_RESET_N (interface, section 2.5).
     - ``tb_top: board_reset_phy``.
   * - RF-12
     - The crossing check bounded each crossing by the destination period
       and by clock pair only, and the I/O budgets took their clock figures
       from an old run and were not judged per seed.
     - medium
     - Each pair is bounded by the shorter period, crossings ordered by
       signal are listed with their own bounds, and every seed's budgets are
       judged from its own routing (clock and reset plan, sections 3 and 5).
     - ``tests/test_check_cdc.py``, ``tests/test_check_hold_skew.py``, and
       each seed of ``make pnr``.
   * - RF-13
     - A fence acknowledgement that arrived while the engine's pointer
       stepped over a write without fences was dropped, and the port's
       completions stopped for good.
     - high
     - Each channel's pointer reads a queue of the fenced slots, so writes
       without fences are never in its way.
     - ``tb/unit/placement: errors`` seed 2, mutant ``fence_step``.
   * - M-1
     - A revoke lands while a miss waits for the walker. The walk then reads
       the revoked region's table and places with it.
     - high
     - The sweep sends queued misses back to repeat their region check
       (protocol models, section 4).
     - ``transport.m`` BUG 3, engine retry in
       ``tb/unit/placement: retry``,
       ``tb_top: revoke_while_miss_queued``.
   * - M-2
     - A SYNC frame resent after its ACK was lost is accepted again as a new
       write, which gets two completions.
     - high
     - SYNC resynchronises only while the port waits for it (section 6.1).
     - Replayed SYNC in ``tb/unit/port: tb_port``, ``transport.m`` BUG 2,
       ``tb_top: sync_retransmit_after_ack_loss``.
   * - M-5
     - A miss reaches the tag compare in the cycle a revoke of its region is
       accepted, joins the queue after the walk was voided and fills a
       revoked translation.
     - high
     - The sweep start voids the words in flight and the queued misses of
       its region (protocol models, section 4).
     - ``lookup.m`` BUG 3. ``tb_top: revoke_at_miss_compare``, whose revoke
       is triggered from the frame header to land in the compare cycle.
   * - M-6
     - A walk in progress when the invalidate starts fills the old PPN after
       the sweep has passed its index.
     - high
     - The walk in progress is voided (section 7.2).
     - ``tb/unit/lookup: xlate_cache`` walk during invalidate (mutant 2),
       ``lookup.m`` BUG 2, ``tb_top: invalidate_during_walk_fill``.
   * - M-7
     - A lookup whose region check read the old descriptor just before a
       commit's table write reaches the cache after the sweep has started,
       misses and fills a revoked translation.
     - high
     - A lookup carries the sweep epoch of its region check and is voided at
       its grant when the sweep of its region began since (section 7.2).
     - ``lookup.m`` BUG 4, ``tb/unit/lookup: xlate_cache`` (fault
       ``epoch``, mutant 6), ``tb_top: commit_at_region_check``.
   * - DR-26
     - The new stages were in no budget. Each walker read gains a cycle and
       each engine can hold two completed writes more, so the bound of
       requirement 4 reaches 20.7 µs with the old defaults.
     - high
     - Stages costed in sections 8.3 and 8.4, completion stage cut to one
       entry, default backlog limit 2,304 bytes (worst latency 19.9 µs).
     - ``tb/unit/common`` pipe stage without skid,
       ``tb_top: backlog_latency`` at the default limits. The full-length
       cases ``tb_top: req4_misses`` and ``tb_top: req4_walk_limit`` set the
       former backlog limit of 2,944 bytes.
   * - DR-27
     - The bound counted only upstream words. A host loading a page table
       (a 66-word command burst), events from a region with a double-bit
       error and host register reads each push a completion past 20 µs.
     - high
     - The bridge turns toward the host at most once per 512 words sent,
       and F counts that turn, eleven events and 39 completions
       (section 8.4).
     - ``tb/unit/host`` turn rule (faults ``turn`` and ``turn_starve``).
       Full-length case ``tb_top: req4_host_commands`` (page-table bursts
       and register reads every 15 µs, bar 20 µs on every hit write).
   * - DR-28
     - During a commit sweep every frame of the swept region walks, but
       admission counts only page changes. Four ports streaming 64-byte
       writes into the region being committed delay a hit on another region
       by 28.7 µs.
     - high
     - Each frame of a region under sweep counts as a page ahead, so the
       walk limit answers RNR instead (section 6.1).
     - ``tb/unit/port: tb_port`` sweep cases (faults ``sweep`` and
       ``region``).
   * - DR-29
     - A register read of a lost port's counters could wait for that port's
       clock and stop the command stream.
     - high
     - Counters are copied into the core domain continuously, so no read
       waits for a port clock. Their reset behaviour is stated (interface,
       section 5).
     - ``tb/unit/regbus`` port counter target,
       ``tb/unit/crossing: tb_counter_copy`` (faults ``stall``, ``late``
       and ``binary``), ``tb_top: receive_counters``.
   * - DR-30
     - Port disable had three different outcomes in three documents.
     - medium
     - The documents follow the design: frames are dropped unanswered and
       counted in RP_SYNC_DROPS, and SYNC is needed after the port is
       enabled again.
     - ``tb_top: port_disabled_write_open``.
   * - DR-31
     - RP_SYNC_DROPS and RP_REPLY_DROPS matched no row of the answer table.
     - medium
     - Each answer row names its counter (interface, section 2.3).
     - ``tb_top: receive_counters``.
   * - DR-32
     - An interrupt status read and a host MDIO result shared one register,
       so one could overwrite the other, and the hold of a command had no
       stated order.
     - medium
     - Interrupt reads go to R_PHY_INT_STATUS, host commands go first, busy
       refers to the commanded PHY.
     - ``tb/unit/regbus`` PHY registers, MDIO results and an empty
       R_PHY_INT_STATUS at the pins in ``tb_top: phy_registers``, interrupt
       status reads in ``tb_top: phy_fields``.
   * - DR-33
     - The owner of the PHY interrupt mask and the interrupt status register
       number were contradictory, and a KSZ9031-type PHY keeps its status
       elsewhere.
     - medium
     - The host writes the mask, and the status register number is set in
       R_PHY_CONTROL.
     - ``tb/unit/port: tb_phy_mgmt`` status reads, ``tb_top: phy_fields``.
   * - DR-34
     - The MDIO address sent was unstated, so a PHY strapped elsewhere reads
       as valid 0xFFFF.
     - low
     - The address is set in R_PHY_CONTROL (0 after reset), and a read that
       no PHY answered is marked absent.
     - ``tb/unit/regbus`` PHY registers, ``tb_top: phy_fields``.
   * - HR-1
     - Two bridge resets whose marker runs reach the host with nothing
       between them look like one run. The host sends one set of sync
       commands, the first hunt has already taken it, and the second hunt
       waits for ever.
     - high
     - A filler carrying a bridge reset number follows every marker run,
       sync commands carry that number, and a hunt ends only on sync
       commands with the number of its own reset. The host answers each new
       number once, and EV_BRIDGE_RESET names its reset in word 2
       (specification, sections 3.8 and 3.9, interface, section 3.6).
     - ``tb/unit/host: two bridge resets, the first notice lost`` (fault
       ``notice_number``) and ``stale sync commands after a bridge reset``
       (fault ``number``). Word 2 of every EV_BRIDGE_RESET is compared in
       ``tb_top: command_cut_bridge_reset``, ``drain_across_reset`` and
       ``ring_recovery``. Two runs merged at the host are not simulated.
   * - HR-2
     - The hunt after a bridge reset ends on an older set of sync commands
       still in the bridge chip. The commands behind it run, the host's new
       sync commands then restart the count, and commands are repeated or
       skipped.
     - high
     - The numbered sync commands of HR-1, so a hunt discards sets sent for
       an earlier reset or after a core reset. A sync command executed
       outside a hunt still restarts the count, because it fixes the host's
       numbering after a core reset. When a bridge reset discards those
       sync commands, the host ignores the count by the core procedure of
       the interface specification, section 3.6.
     - ``tb/unit/host: stale sync commands after a bridge reset`` (fault
       ``number``). None for the core variant, because the testbench host
       model does not follow the core procedure.
   * - HR-3
     - A record whose last word has the marker value is held until the next
       word, and none need come, for example read data of a counter at
       0xF35AC3A5, or EV_BRIDGE_RESET stamped with that value while the host
       waits for it.
     - high
     - The bridge sends a filler after every record and drain record whose
       last word has the marker value (specification, section 3.9).
     - ``tb/unit/host: records ending in the marker value`` (faults
       ``filler`` and ``stripe_filler``).
   * - HR-4
     - A commit, invalidate or barrier taken before a bridge reset is
       answered after EV_BRIDGE_RESET. The host has sent it again, and the
       spare acknowledgement with the same tag is matched to a later command.
     - high
     - EV_BRIDGE_RESET is queued only once the host unit has finished every
       command taken before the reset, so each such answer precedes the
       event or was lost with the reset (specification, section 3.9).
     - ``tb/unit/host: answer of a command taken before a bridge reset``
       (fault ``notice_wait``). A commit held by a lost port across a bridge
       reset is not simulated.
   * - HR-5
     - With the ring full, page-table writes sent behind a waiting commit
       fill the card's command buffer, and the R_RING_CONSUMER write behind
       them is never read.
     - high
     - Host rule with the buffer depth stated. The card holds 17 commands
       read and not yet taken (specification, section 3.8), and a host whose
       ring can fill sends at most 16 commands behind an unacknowledged
       commit, invalidate or barrier, one less as a margin (interface,
       section 3.5). No logic was changed.
     - ``tb_top: ring_full_revoke`` and ``tb/unit/host`` full ring (fault
       ``ring_full``) show the bypass within the limit. A host past the
       limit is not simulated.
   * - HR-6
     - A host that consumes a record only after draining the data it reports
       cannot free a full ring while a commit waits, because its drains wait
       behind the commit.
     - high
     - Host rule. R_RING_CONSUMER is written for each record taken, without
       waiting for any other command, and the documents state that only
       completions and events wait for ring space (interface, section 3.5,
       specification, section 6.5).
     - None, because the rule binds the host. The bypass itself is tested
       as for HR-5.
   * - HR-7
     - A reset that holds both pointers of every crossing at zero would
       empty the drain FIFO at an SDRAM reset and the record FIFO at a core
       reset, losing retired stripes and posted records.
     - high
     - No logic change, because the design already keeps them. Both FIFOs
       drop only the record or stripe being written at a core or SDRAM
       reset, and only a bridge reset clears their pointers. The pointer
       rule of the specification, section 7.4, now states this exception.
     - ``tb/unit/host`` faults ``rec_drop`` and ``sdram_drop``,
       ``tb_top: record_cut_core_reset`` and ``sdram_reset_replay``.
   * - HR-8
     - After a bridge reset the host cannot tell that its ring is full,
       because the reset lost records and perhaps its last consumer write.
       EV_BRIDGE_RESET waits for ring space while the host waits for it.
     - high
     - Host rule. With the ring enabled the host always writes
       R_RING_CONSUMER after its sync commands (interface, section 3.6,
       step 1).
     - None. The testbench host model writes no consumer index in its
       recovery, and no case fills the ring across a bridge reset.
   * - HR-9
     - sdram_clk held longer than the parts' retention corrupts the pool,
       its page tables and the ring, and no record tells the host.
     - medium
     - Not fixed. An event would need a hold timer in the core domain and a
       new event code. The interface specification, section 3.6, now states
       the limit where the host looks for it.
     - None.
   * - HR-10
     - A loss that aborted no write and whose cause bits were already set,
       counted between the read and the write-back of RP_LOSS_STATE,
       leaves no trace in the register.
     - medium
     - Not fixed. A loss count field would add logic to each port's
       statistics target and change the register format. Every loss still
       has its own EV_PORT_LOST, which the ring keeps across a bridge reset,
       and the documents no longer say that such a loss stays in the
       register (interface, section 5, specification, section 7.3).
     - ``tb/unit/regbus`` loss state, for a loss with aborted writes between
       the read and the write. The case of the finding is not tested.
   * - HR-11
     - An ST_ABORTED completion closed by SYNC waits in the host unit when
       the loss is seen. Read as written, the hold keeps it back while the
       event waits for it, and the port stays down.
     - medium
     - No logic change. The host unit marks such a completion, lets it pass
       and makes EV_PORT_LOST wait for it, and it waits the same way for one
       already in the completion queue. The specification, section 7.3, now
       says that it is not held back.
     - ``tb/unit/host`` fault ``early_abort``,
       ``tb_top: loss_sync_closed_write``.
   * - HR-12
     - EV_BRIDGE_RESET reports its count modulo 65,536, so a host with more
       unexecuted commands has two candidates for n.
     - medium
     - Host rule. The host keeps fewer than 65,536 commands sent after the
       last one it knows to have been executed (interface, section 3.6,
       step 2), and the count keeps its 16 bits.
     - None, because the rule binds the host.
   * - HR-13
     - After power-up or a board reset the marker run is followed by
       EV_CORE_RESET and no EV_BRIDGE_RESET, and the order of the two events
       is open when a core reset falls in a hunt.
     - medium
     - An EV_CORE_RESET during the bridge procedure ends it, and the core
       procedure follows. A core reset before the notice is queued cancels
       it (interface, section 3.6, specification, section 3.9).
     - In every ``tb_top`` case the power-up run is followed by
       EV_CORE_RESET and no EV_BRIDGE_RESET, which the testbench host model
       would report. A core reset in a hunt is not simulated.
   * - HR-14
     - Section 8 lost only the drain in progress at a bridge reset, so a
       drain queued behind it could send stripes after the marker run.
     - medium
     - No logic change. The host unit ends the drain in progress and the
       drain command waiting for it at a bridge reset, and section 8 now
       says that every drain taken before the reset is lost.
     - ``tb/unit/host: bridge reset in a drain``,
       ``tb_top: drain_across_reset``.
   * - HR-15
     - With the ring disabled, completions and events in the bridge at a
       bridge reset are lost without recovery, and the documents disagreed
       on whether posting stalls during the hold.
     - medium
     - Documents follow the design. Records in the bridge at the assertion
       are lost, and those posted during the hold wait in the host unit
       (specification, section 7.4, interface, section 3.6). Recovery needs
       the ring, which is enabled before the ports (interface, section 9.3).
     - ``tb/unit/host: bridge reset cuts a record and a command``, run with
       the ring disabled.
   * - HR-16
     - After a core reset the host cannot tell which of the commands it sent
       before it learned of the reset were executed, and their answers are
       taken for those of later commands.
     - medium
     - Host rule. The core procedure sends the sync commands and a barrier
       with a fresh tag, ignores answers before its acknowledgement and
       commits again every region index named before (interface, section
       3.6). A hunt after a core reset was not chosen, because it would need
       a reset number of its own to keep out stale sync commands.
     - None. ``tb_top: core_reset_sync`` and ``record_cut_core_reset`` run
       core resets, but the testbench host model sends no barrier.
   * - HR-17
     - A host that opens a card already running gets no marker run, so it
       cannot find a record boundary or frame its first command.
     - medium
     - Not fixed. A reset requested by the host would be a new reset source
       in the clock and reset plan. The interface specification, section
       9.1, now says that a host opens the card only at a marker run.
     - None.
   * - HR-18
     - The rule for commits sent again named "the four staging writes that
       went before it" with a reason that fits only commits below n.
     - low
     - Each commit sent again is preceded by the last write to each staging
       register before it (interface, section 3.6, step 4).
     - None, wording only.
   * - HR-19
     - The rest of a command whose first words were read before a core reset
       could be read as a new command.
     - low
     - Interface, section 8, now says that the rest is read and dropped, as
       the bridge does.
     - None. No test cuts a command at a core reset.
   * - HR-20
     - A read of RP_LOSS_STATE sent after EV_PORT_LOST misses the loss when
       a core reset falls between them.
     - low
     - The rule names the core reset (interface, section 5, specification,
       section 7.3).
     - None, wording only.
   * - HR-21
     - No document said when RESET_N to the bridge chip is low.
     - low
     - RESET_N is held high, as the bridge drives it, so the words in the
       bridge chip survive every reset of the card (interface, section 3.1).
     - None, a constant output.
   * - CR-1
     - Region 5 is revoked and given to a new sender while a write of the
       old sender with 2,880 bytes placed is open. The replayed packet
       fails with ST_BAD_KEY after the commit and adds 2,880 bytes and a
       violation to the new registration, and old-key writes still waiting
       for their fences are counted after a clear.
     - medium
     - Each region counts for one tag, set by the commit, and completions
       with another tag go to one stale-key counter (section 6.8).
     - ``tb_top: counters_index_reuse``.
   * - CR-2
     - A read followed by a separate clear loses the completions that leave
       the queue between the two, about 35 writes of 256 bytes in 100 µs,
       and a clear whose answer a bridge reset loses leaves the host unsure
       whether it was done.
     - medium
     - Read-and-clear in one read-modify-write, and a snapshot stamped with
       the next sequence number that stays readable until the next one
       (section 6.8, interface, section 3.6).
     - ``tb_top: counters_read_meets_update``,
       ``tb_top: counters_bridge_reset_reread``.
   * - CR-3
     - Register read data returned by a handshake while the ordering rule
       assumed the record stream, so a counter answer could overtake a
       completion that it counts.
     - low
     - Read data return as records through the completion queue in command
       order, and the snapshot names the sequence number that it counts up
       to (sections 2.3 and 6.8).
     - ``tb_top: counters_read_meets_update``, which checks each snapshot
       against the completions below its sequence number.
   * - CR-4
     - The growth limit was taken from measured figures (490 LUTs for the
       host unit) instead of a tenth of the requirements' 4,500. The region
       table side had no LUT limit, although its adders alone take about 72
       of 200 LUTs, and a bypass for one update per cycle cannot work on a
       pseudo-dual-port block RAM that holds a region in two rows.
     - medium
     - Limits of a tenth of the requirements' figures, 200 LUTs and 3 EBRs
       for the region table unit and 450 LUTs and no EBR for the host unit
       (section 8.7). No bypass, because counted completions wait while a
       counter request is outstanding (section 8.8). The holding registers
       are in the host unit.
     - Out-of-context LUT and EBR figures of both units before and after
       (``runs/ooc/counters.md``) and the release record.
   * - CR-5
     - The worst rate was taken as 1.41 M completions per second (256-byte
       writes), but one-byte writes on four ports give 5.05 M, which wraps
       a 24-bit violation counter in 3.3 s. A core reset that clears the
       counters looks like a wrap to the host.
     - low
     - A 32-bit violation counter (850 s at the worst rate), the update
       rate derived at 5.05 M per second, and the core reset number in each
       snapshot (section 8.8, interface, section 3.6).
     - ``tb_top: counters_core_reset``, and the derivation of the update
       rate and the longest read interval in section 8.8.
