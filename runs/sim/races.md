# Race cases sent from the card's own events

## 1 Cause

The race cases of the verification plan, section 2.3, and
scrub_after_invalidate_same_index placed their racing host command a fixed
number of bridge cycles after the script queued the writes, and stepped that
offset from round to round. The offset spans the sender, the port path and
the host path, so a stage added on either path moves the window against it.
scrub_after_invalidate_same_index missed its window at commit 760e213 and
reached it at commit 48de7c9. At commit f04d9f3 revoke_at_miss_compare hit
the compare cycle only in rounds 20 and 21 of its 30.

## 2 Fix

The race probe now holds the script at a trigger and releases it when the
racing command is due (verification plan, section 1.6). The release is the
trigger event plus the lag to a target event on the same port, plus an
offset, less the host path of the previous racing command to its effect.
Both the lag and the host path are measured in the run. A frame header leads
the miss of its 256-byte write by 2.60 to 2.64 µs, and a revoke took 322 to
333 ns from its push to the acceptance of its sweep, so such a trigger keeps
its aim while the host path grows by up to about 2.3 µs.

Upstream records share the bridge bus with host commands. In a scrub run
with the host reading, the invalidate took 311 to 811 ns from round to round,
and the aim failed. The scrub case now stops the
host reading around its invalidate, and the path stayed within 300 to
322 ns. The first round of every case calibrates its trigger.

A release and its effect in revoke_at_miss_compare, and the region reads that
met a descriptor write in commit_at_region_check, read as follows in the
probe log.

```
885276667 fire event 1 port 0 seen 882986483 lag_ns 2615 latency_ns 333 offset 0
885610000 compare_at_accept 1508 port 1 rpn 18
544543333 desc_read_at_write 3359 port 2 read_minus_write -3
544543333 desc_read_at_write 3359 port 0 read_minus_write -1
```

## 3 Runs

Every run was made in Verilator 5.046 on an export of commit f04d9f3 with
the changes of this record added and no other uncommitted work. The results
are listed in the following table. The same cases passed and failed alike on
the working tree of the day, which also held other uncommitted RTL and
testbench changes (verification plan, section 2.5).

| case | result | window figure | calibrated rounds | wall time |
|---|---|---|---|---|
| pte_write_then_invalidate_then_miss | pass | 12 walk reads within 1 µs before a host write of their entry, 6 after | 9 of 10 | 34 s |
| invalidate_during_walk_fill | pass | 10 walks voided | 10 of 12 | 36 s |
| revoke_while_miss_queued | pass | 21 queued misses voided | 7 of 8 | 37 s |
| revoke_at_miss_compare | pass | 9 revokes accepted in a compare cycle | 11 of 12 | 53 s |
| torn_update_sweep | pass | 46 and 44 reads within 1 µs before and after a write, 20 region reads at a descriptor write | 44 of 46 | 38 s |
| commit_at_region_check | fail | 20 region reads at a descriptor write | 5 of 6 | 21 s |
| quiesce_after_revoke | pass | 12 old packets before the revoke took effect, 32 after | not aimed | 13 s |
| ring_full_revoke | pass | consumer write taken in the revoke's sweep | not aimed | 136 s |
| scrub_after_invalidate_same_index | pass | scrub window reached 10 times | 11 of 12 | 38 s |
| smoke, tag_reuse, walks_ahead | pass | | | 41, 30, 16 s |

commit_at_region_check fails on its pool check (2,150 words written, 3,366
expected). Its descriptor write came up to four cycles after the region
checks of the frames, which therefore read the old root. Their lookups
reached the cache after the sweep start and were not voided, and their walks
of the old table filled translations behind the sweep. 19 of the 20 writes
after the acknowledgement were then placed on old pages with ST_OK, against
the specification, section 7.2. With the triggers off the commit came before
the frames, and the pool agreed with the model. The same fault appeared once
in a first version of invalidate_during_walk_fill, whose commit rounds used
the host path of its invalidate rounds (744 to 800 ns) and met the region
checks instead of the walks.

ring_full_revoke never saw its revoke wait for ring space. With the consumer
write sent at the revoke's quiesce, the revoke had been acknowledged before
the write arrived. Sent at once behind the revoke, as before, the write was
taken between the revoke's staging writes, before the commit started. Both
runs failed the new check (consumer_in_command 0). The case now sends the
write once the sweep has started.

## 4 Deeper host path

The offset versions of commit f04d9f3 and the trigger versions were run with
`SIM_FLAGS=+define+TB_HOST_DELAY=n`, which holds every host word for n
bridge cycles. The results are listed in the following table.

| case | n | offset version | trigger version |
|---|---|---|---|
| revoke_at_miss_compare | 0 | pass, 2 (rounds 20 and 21) | pass, 9 |
| revoke_at_miss_compare | 40 | pass, 2 (rounds 1 and 2) | pass, 9 |
| revoke_at_miss_compare | 200 | fail, 0 | pass, 8 |
| torn_update_sweep | 0 | pass, 53 before and 56 after | pass, 46 and 44 |
| torn_update_sweep | 200 | fail, 29 before and 0 after | pass, 43 and 46 |
| scrub_after_invalidate_same_index | 0 | pass, 5 | pass, 10 |
| scrub_after_invalidate_same_index | 40 | pass, 4 | pass, 10 |
| scrub_after_invalidate_same_index | 200 | pass, 1 | pass, 10 |
| revoke_while_miss_queued | 300 | pass, 6 | pass, 16, 7 releases late |
| invalidate_during_walk_fill | 300 | pass, 12 | pass, 12, 10 releases late |

The offset versions fail where their window is narrow against the span of
their offsets. At 300 cycles the host path (3.3 µs) exceeded the lead of the
frame header, so the trigger versions released late, and passed only
because those windows last several walks.

## 5 Failing checks

With `SIM_FLAGS=+define+TB_RACE_TRIGGER_OFF` every trigger releases at once.
Each case then failed its window check, as listed in the following table.

| case | failure |
|---|---|
| pte_write_then_invalidate_then_miss | no walk read within 1 µs before a host write of its entry |
| invalidate_during_walk_fill | void_walk 0 |
| revoke_while_miss_queued | void_queued 0 |
| revoke_at_miss_compare | compare_at_accept 0 |
| torn_update_sweep | no walk read within 1 µs before a write, desc_read_at_write 0 |
| commit_at_region_check | desc_read_at_write 0 |
| quiesce_after_revoke | before_effect 0 |
| ring_full_revoke | consumer_in_command 0 |
| scrub_after_invalidate_same_index | scrub window reached 0 times |

A copy of quiesce_after_revoke whose trigger names a region without packets
failed with trigger_timeouts 1, and a copy of the scrub case in which the
host kept reading reached the scrub window 0 times.

## 6 Not run

`make top`, `make short`, the Icarus build and coverage were not run with
these changes. Only the cases named above were run.
