.. ============================================================================
.. models.rst : protocol models of the transport and translation paths
.. ============================================================================

==========================
Protocol models
==========================

1. Design
=========

The transport replay rules and the translation cache's fill and invalidation
rules are model-checked in Murphi with rumur before their RTL is written. Two
models are kept in ``model/``. The message model (``transport.m``) follows one
port's frames from the sender to the completion queue, with the walker, the
SDRAM priority lane and the host's command stream beside it. The pipeline model
(``lookup.m``) steps the translation cache and region table one core clock at a
time, with the RAM read latency, the ECC stage, the tag compare, the walker and
the write port that fills, sweeps and scrubs share.

Both models run at the smallest size at which requests collide. Every field
that is not in use is undefined, so that idle state is not counted twice. A
message or reply that a state does not expect ends the run with an error.

2. Message model
================

2.1 Contents
------------

The sender sends PSNs in order within a window and goes back N on a NAK, on a
receiver-not-ready NAK, or when its retransmit timer expires with nothing on
the link. The first frame of each round after a port reset carries the SYNC
flag until an ACK arrives. The link carries frames and replies in order and can
drop any of them, and it can be lost once, which clears both directions.

The receiver admits only the expected PSN. A duplicate is dropped and
acknowledged again, and a gap is dropped and answered with one NAK carrying the
expected PSN. A frame is admitted only while a buffer slot is free and the open
writes are below the limit. The backlog and walk limits are not counted. A
nondeterministic refusal stands for them, so any frame with the expected PSN
may draw a receiver-not-ready NAK. After a reset or a loss, only a SYNC frame is
accepted.

The placement engine takes frames from the buffer in order. A region that has
been revoked gives a bad-key status, a cache hit places at once, and a miss
stalls the engine until the walker answers. Every write, failed or not, takes
an entry in the fence list, and each channel acknowledges its fences in issue
order. Completions are posted from the head of the list.

The walker serves one walk at a time. A demand miss goes ahead of a prefetch
and joins a prefetch of the same page. A prefetch of the next page is requested
when that page lies inside the region. Walker reads and host page-table writes
share one ordered priority lane.

The host runs a fixed program in order: map page 1, move page 0 to a new PPN,
invalidate the region, and revoke it. An invalidate or revoke is applied only
when no earlier page-table write is left in the lane, and it is acknowledged
when every write that looked up the old state has posted its completion.

The model's sizes are given in the following table.

=====================================  ===============
item                                   model
=====================================  ===============
ports                                  1
PSNs, one single-packet write each     3
sender window                          2
link depth, each direction             2
buffer and descriptor slots            2
open writes                            3
fence list entries                     2
priority lane depth                    2
pages                                  2
PPN values                             old, new
link losses                            1
=====================================  ===============

2.2 Properties
--------------

The following properties are checked in every reachable state.

=============  ===============================================================
property       check
=============  ===============================================================
ownership      Committed slots are exactly the occupied part of the ring, a
               free slot holds no PSN, and a commit never lands on a
               committed slot.
data           No placement uses a translation that an invalidate or revoke
               applied before its lookup. At the end of a run every write has
               a completion, so every acknowledged write was placed or
               reported with an error or abort status.
order          Completions are posted in PSN order with none skipped. The
               order restarts only at the PSN of an accepted SYNC.
open writes    The open-write count equals the frames in the buffer, the
               fence list and the abort queue.
deadlock       A state with no enabled rule is an error
               (``--deadlock-detection stuck``). The end of a run has its own
               rule, enabled only when every write is complete and every
               queue is empty.
=============  ===============================================================

Cover statements confirm that every path of interest is taken, among them
aborted completions, translation faults, bad keys, a voided walk, a gap NAK, a
receiver-not-ready NAK, a dropped prefetch, a demand miss joining a prefetch,
two writes awaiting fences, and placements with the new PPN from a hit and
from a walk. ``make model`` fails if any cover is never hit.

2.3 Left out
------------

Each write is one packet on one page, so MIDDLE and LAST packets, the split at
a page crossing and the per-packet region check of an open write are not in the
model. ACK coalescing is not modelled separately, because a coalesced ACK
behaves as a run of lost ACKs, which the lossy link already covers. The model
has one port, so the claim that a lost port never stalls the others rests on
the walker and write path keeping no per-port state that another port waits
for. The cache is direct mapped with one index per page, so no two pages
collide in it (the pipeline model covers collisions). Page-table faults beyond
the pool and double-bit errors are not modelled.

3. Pipeline model
=================

3.1 Contents
------------

Two ports and the invalidate sweep share one round-robin arbiter. A granted
request registers its address, and the RAM word appears one cycle later. The
ECC stage registers the corrected word and its flag, and the tag compare in
the next cycle answers the port, sends a miss to the walker's queue, and issues
any sweep or scrub write. A port takes its region check when it requests,
and its lookup is granted one or more cycles later, so a revoke can fall
between the two. The check records the descriptor's valid bit and the sweep
epoch, which toggles at each sweep start. The region table word is read again
with the cache, with its own write port, for the ECC and scrub steps only.
The host's next command waits until no port holds a check from before the
last sweep, as the acknowledgement waits for the engines.

The cache has one write port. The sweep's invalidate write goes first, a walker
fill second and a scrub last. A scrub that loses the port is dropped. The
region table's write port gives the host's descriptor write priority over a
scrub. A read of an index in the cycle that it is written may return either the
old or the new word, because the two EBR ports do not define the result.

The model's sizes are given in the following table.

==================  ============================================
item                model
==================  ============================================
ports               2, port n looks up region n only
lookups per port    2, on page 0 or 1 chosen each time
cache indexes       2, index = (region + page) mod 2
regions, pages      2, 2
PPN values          old, new
correctable errors  1, in any cache or region table word
host program        remap page 0 of region 0, invalidate region 0, revoke region 1
==================  ============================================

Inputs are chosen anew in every cycle (a port's request and page, the next
host command, an error, the walker's read returning, and the collision
outcome), so every relative timing is explored. When all lookups are done the
model restarts from reset.

3.2 Properties
--------------

The following properties are checked.

=========================  ===================================================
property                   check
=========================  ===================================================
no stale hit               A lookup never returns a translation whose index
                           the sweep had already passed when it was granted.
no revoked region          A lookup whose region check came after a revoke's
                           region write never passes it.
no restored entry          No swept index ever holds an invalidated
                           translation again, and a revoked descriptor stays
                           invalid. A scrub is the only write that could
                           break this.
no voided fill             A fill never writes a translation that was
                           invalidated or revoked during its walk.
deadlock and progress      A cycle whose every choice leaves the state
                           unchanged is an error (``stuttering``), and the
                           liveness property requires that the end of the
                           lookups stays reachable from every state.
=========================  ===================================================

3.3 Left out
------------

The model has two of the four ports, no prefetch, and no translation fault, all
of which the message model covers. The gap between a region check and its
grant comes only from the arbitration and the retries, one cycle or a few.
In the RTL it is 14 to 17 cycles for a packet's first piece, and a whole walk
longer for a second piece. The epoch rule does not depend on its length. A prefetch offer pending across a sweep start is outside the model,
as is every other prefetch step. A double-bit error and its invalidate write
are not modelled. The walk is one read of unbounded length instead of two
reads through the priority lane. The page-table write that comes before an
invalidate is applied at once, because the message model shows that the
priority lane orders it ahead of any later walk.

4. Decisions
============

The models could not be written without the following decisions, which the
RTL must follow.

Transport receiver and placement engine:

* A SYNC frame resynchronises the receiver only while the receiver is waiting
  for SYNC. Otherwise it follows the ordinary PSN rules.
* While waiting for SYNC, a frame without the flag is dropped without a reply
  and counted, because there is no expected PSN to send back.
* An ACK carries the last accepted PSN. A NAK carries the expected PSN, and a
  receiver-not-ready NAK carries the refused PSN, which equals the expected
  PSN. Both tell the sender that every earlier PSN has arrived.
* A reply may be dropped when the reply FIFO is full, and the drop is counted.
* Every write takes a fence-list entry, including one that failed a check, so
  that its completion stays in order.
* On a link loss every frame still in the buffer, including one stalled on a
  miss, gets an aborted completion in PSN order after the fence list has
  drained. The port comes back up only after that. A write that is aborted and
  then replayed by the sender gets two completions.
* A revoke or invalidate sends back every miss of its region that is queued
  for the walker, and the engine repeats its region check and lookup.

Translation cache and walker:

* A scrub write is cancelled when any other write to its index is issued from
  its read cycle up to its compare cycle. A scrub that loses the write port is
  dropped, not retried.
* The sweep is a requester in the lookup arbiter, and one sweep runs at a time.
* Invalidation takes effect per index. A lookup that hits an index the sweep has not
  yet reached may return the old translation, and the host acknowledgement
  waits for that write. A lookup granted in the cycle of the sweep's write to
  its index counts as granted before it.
* At the start of a sweep, the walk in progress, the walker's queued misses and
  the words in flight of that region are voided. A voided miss or walk answers
  the port with a retry status, which needs a fourth value of ``xl_status``.
* A lookup carries the sweep epoch of its region check. One granted after the
  sweep of its region has started, with an older epoch, is voided at its
  grant.
* A fill is checked against the void flag in the cycle that it would be
  written, including a fill that waits for the write port.
* No bypass is needed. A word that read its index before a fill landed misses
  and walks again.

5. Findings
===========

The counterexamples found are listed in the following table. Each is kept as a
planted fault in its model and becomes a testbench case.

=====  ===========  ==========================================================  ===============================  ================================
id     model        trace                                                       fix                              testbench case
=====  ===========  ==========================================================  ===============================  ================================
M-1    transport    Frame 0 stalls on a miss, and the demand walk waits for     The sweep sends queued misses    ``revoke_while_miss_queued``
                    the walker. The host revokes the region. The walk starts    back to repeat their region
                    after the revoke, reads the revoked region's table and      check.
                    places frame 0 with a translation the revoke removed.
M-2    transport    The receiver accepts SYNC frame 0, and its ACK is lost.     SYNC resynchronises only while   ``sync_retransmit_after_ack_loss``
                    The sender's timer resends frame 0 with SYNC, and the       the receiver waits for it.
                    receiver accepts it again as a new write. Write 0 gets two
                    completions out of order.
M-3    transport    Page-table writes take their own queue and the invalidate   Planted form of the fault that   ``pte_write_then_invalidate_then_miss``
                    does not wait for them. The host moves page 0 and           the shared lane and the wait
                    invalidates, a miss on page 0 walks, the walk read          remove.
                    overtakes the page-table write and the old PPN is placed.
M-4    lookup       A stuck bit sits in index 0. The invalidate of region 0     The scrub is cancelled by any    ``scrub_after_invalidate_same_index``
                    starts, and a lookup reads index 0 and corrects it. The     write to its index since its
                    sweep writes index 0 invalid, and one cycle later the       read.
                    lookup's scrub writes the old word back. With the bit in
                    the region table, a revoked descriptor is restored in the
                    same way.
M-5    lookup       A miss of region 1 reaches the tag compare in the cycle     The sweep start voids the        ``revoke_at_miss_compare``
                    that the revoke of region 1 is accepted. It joins the       words in flight and the queued
                    walker's queue after the walk in progress was voided, the   misses of its region.
                    walk starts and fills a revoked translation.
M-6    lookup       A walk of region 0 is in progress when the invalidate of    An invalidate or revoke voids    ``invalidate_during_walk_fill``
                    region 0 starts, and its fill of the old PPN lands after    the walk in progress.
                    the sweep has passed the index.
M-7    lookup       Both ports take their region checks. The revoke of region   A lookup carries the epoch of    ``commit_at_region_check``
                    1 starts its sweep in the cycle that port 0 is granted,     its region check and is voided
                    so port 1 is granted a cycle later with its old check. It   at its grant when the sweep of
                    misses, walks and fills a revoked translation.              its region began since.
=====  ===========  ==========================================================  ===============================  ================================

M-1 was found by the first complete run of the message model. M-2 follows the
literal rule that a SYNC frame is accepted at any PSN, and M-5 was found when
the voiding of queued and in-flight misses was removed from the pipeline model.
M-3, M-4 and M-6 are the faults that the fixes in the design review remove,
kept so that the check is seen to catch them. M-7 was found after
``commit_at_region_check`` failed on the RTL. The model read the region table
and the cache in one slot until then, so it could not reach the gap, and it
found the fault once the check was taken at the request.

The planted faults are selected by the constant ``BUG`` in each model, as the
following table shows.

==============  =====  ===============================================  ==========================================================
model           BUG    fault                                            expected violation
==============  =====  ===============================================  ==========================================================
transport.m     1      page-table writes on their own route, no wait    placement uses an invalidated translation from a walk
transport.m     2      SYNC accepted at any time                        completion out of write order
transport.m     3      queued miss not sent back by a sweep             placement uses an invalidated translation from a walk
lookup.m        1      scrub not cancelled                              a revoked descriptor restored, or an invalidated
                                                                        translation in a swept index
lookup.m        2      walk in progress not voided                      walker fills a translation invalidated during the walk
lookup.m        3      queued and in-flight misses not voided           walker fills a translation invalidated during the walk
lookup.m        4      lookup checked before the sweep not voided       walker fills a translation invalidated during the walk
==============  =====  ===============================================  ==========================================================

6. Running
==========

``make -C model model`` generates each verifier with rumur on two threads,
compiles it with ``cc -O2 -mcx16``, runs it with a time-out of five minutes,
and judges the log with ``model/verdict.py``. The target fails unless both
models report no error with every cover hit, and every planted fault gives the
expected violation. A time-out, a missing summary or a violation found by
another property fails the target. Outputs go to ``build/model/``, and the
verdicts are collected in ``build/model/summary.txt``.

The last run gave the figures in the following table. It was made on commit
f04d9f3 with uncommitted changes, which include the check taken at the request
and the fourth planted fault. The planted-fault runs stop at their first
violation, so their counts vary from run to run with the thread schedule.

================  ========  ===========  ============  ========  =====================================================
run               expects   states       rules fired   time      result
================  ========  ===========  ============  ========  =====================================================
transport         pass      5,262,949    34,557,682    44 s      no error, every cover hit
transport_bug1    fail      3,076        9,373         0 s       placement uses an invalidated translation from a walk
transport_bug2    fail      31,127       109,171       0 s       completion out of write order
transport_bug3    fail      21,290       74,863        0 s       placement uses an invalidated translation from a walk
lookup            pass      212,127      1,270,488     77 s      no error, every cover hit, liveness proved
lookup_bug1       fail      1,180        4,251         0 s       no invalidated translation stays in a swept index
lookup_bug2       fail      6,371        22,152        0 s       walker fills a translation invalidated during the walk
lookup_bug3       fail      2,845        9,502         0 s       walker fills a translation invalidated during the walk
lookup_bug4       fail      21,225       85,150        2 s       walker fills a translation invalidated during the walk
================  ========  ===========  ============  ========  =====================================================

The whole target took 3 min 26 s of wall time. Most of the pipeline model's
time goes to the liveness proof, which follows the search.
