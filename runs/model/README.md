# Protocol model runs

The two Murphi models were checked with rumur v2025.02.02 (Debian package), each verifier generated on two threads and compiled with `cc -O2 -mcx16`. The command is `make -C model model`. The models and their findings are described in `doc/models.rst`.

## Message model

The first complete run of `model/transport.m` failed after 2,856 states with `placement uses an invalidated translation from a walk`. Frame 0 was stalled on a miss whose demand walk had not yet started when the host revoked the region. The revoke voided only a walk in progress, so the queued miss walked the revoked region's table afterwards and placed with a removed translation. The fix sends every queued miss of the swept region back to the placement engine, which repeats its region check. The next run passed.

```
	No error found.
	5262949 states, 34557682 rules fired in 51s.
```

A SYNC frame accepted at any PSN, as the first wording of the receive rules had it, fails with `completion out of write order` when the ACK of a SYNC frame is lost and the sender resends it. The model keeps SYNC resynchronisation only while the receiver waits for SYNC, and the literal rule stays as planted fault 2.

## Pipeline model

The first complete run of `model/lookup.m` failed with `lookup returns a translation invalidated before it entered`. A lookup was granted in the cycle of the sweep's write to its index, read the old word, and was judged against the state after that write. The model was wrong, not the pipeline. A lookup granted in the same cycle as the write is now counted as entering before it, which the acknowledgement rule covers. The next run passed.

```
	No error found.
	190168 states, 1183704 rules fired in 65s.
```

Removing the voiding of queued and in-flight misses fails with `walker fills a translation invalidated during the walk`, when a miss reaches the tag compare in the cycle that a revoke of its region is accepted. The voiding stays, and its removal is planted fault 3.

## Results

The runs before and after the fixes compare as follows.

| model | first run | last run |
|---|---|---|
| transport.m | violation after 2,856 states (queued miss after revoke) | no error, 5,262,949 states |
| lookup.m | violation after 13,691 states (model timing error) | no error, 190,168 states |

The last run of the whole target took 3 min 6 s and printed the following verdicts.

```
transport        pass  ok       5262949 states    34557682 rules    51s  no error
transport_bug1   fail  ok          2432 states        7403 rules     0s  placement uses an invalidated translation from a walk
transport_bug2   fail  ok         51900 states      186836 rules     0s  completion out of write order
transport_bug3   fail  ok          2047 states        5580 rules     0s  placement uses an invalidated translation from a walk
lookup           pass  ok        190168 states     1183704 rules    65s  no error
lookup_bug1      fail  ok          1269 states        4675 rules     0s  invariant "no invalidated translation stays in a swept index" failed
lookup_bug2      fail  ok         12613 states       54884 rules     0s  walker fills a translation invalidated during the walk
lookup_bug3      fail  ok         24307 states      106768 rules     1s  walker fills a translation invalidated during the walk
```

Every planted fault gave its expected violation in the last run, and the target was seen to fail on bad input in three ways. A verdict expecting a pass on a planted-fault log failed, a verdict expecting a violation on the good log failed, and a run with a time-out of 5 s (`make model LIMIT=5` into a separate build folder) failed both good models for time-out while the planted faults were still caught.

The message model has one port and single-packet writes, and the pipeline model has two ports and no prefetch or double-bit error. Nothing else in either model was cut for run time, since both finish well within five minutes.
