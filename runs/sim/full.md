# Full-length runs

## 1 Method

`make full` runs every case of `tests/cases/full/` through
`scripts/sim_full.sh`, four at a time, on a Verilator build of the top-level
testbench kept under `build/full/`. A case is a Python file built by
`refmodel/gen_full.py`. It lays out the pool, writes the page tables and
regions, and then hands the traffic to the testbench, which streams each
port's writes itself (`tb/top/tb_full.svh`, script operations 0x30 to 0x3F),
since a fill of the pool needs about 515,000 writes. The sender's write and
packet lists are rings for the same reason.

Every page outside the completion ring (512 pages) and the page tables
(68 pages) holds data, which gives each port a region of 8,047 pages. Data
pages are scattered over the pool by a multiplier of 7,919 modulo the number
of data pages. The ring is enabled, and the host writes its consumer index
every 2,048 records. The host drains whole 4 KB pages whose writes have all
completed, paced at 100 MB/s with up to four drains outstanding. The receive
clocks run at +100, -100, +60 and -35 ppm with 0.1 ns of jitter.

The checks made in each run are listed below. Any one of them failing fails
the run, and so does a missing report, figure or testbench status.

| check | what is compared |
|---|---|
| completions | every record in port order against the write sent: write id, key, VA, length, status ST_OK and bytes placed; sequence numbers consecutive |
| drain | every drained 32-bit word against the payload pattern of the write that covers it, or the background |
| whole pool | after the run, all 32 M words of both SDRAM models: data words hold their payload or background, every word a write covers was written, ring words equal the records received, page-table words equal their entries, and no other word was written |
| reference model | 24 pages (first, last and four random per port) placed by the model of check, walk and split and compared with the SDRAM models |
| bars | the figures of section 2 against the bars of each case (`refmodel/atbara_ref/full_check.py`) |

The figures are defined as follows. A port's rate is the payload of its
completions from 100 µs after its first completion to its last, divided by
that time. Its line rate is 125 MB/s, corrected for the offset of its receive
clock, times payload / (payload + 98) per frame, and the share is the ratio
of the two. A channel's efficiency is the number of data cycles (READ and
WRITE commands at the pins, with a burst length of one) divided by the
controller's own busy count (cycles its engine spends outside its idle
state), over the window from the warm-up of every port to the first port's
last write. The drain rate is taken over the same window. The latency runs
from the last FCS byte of a write's last frame at the RGMII pins to the last
word of its completion record at the bridge pins, and "hit" latency counts
the writes of streams on cache hits only.

## 2 Results

### Release 1.1, commit 24a98d8

The release 1.1 run (`make release` on a clean checkout of commit 24a98d8)
ran all 13 cases four at a time in 106.0 min beside the other release
stages, and every case passed every check of section 1. req2_mixed and
req4_host_commands now read the region counters throughout (22,656 and 922
snapshots, 5,600 and 222 of them read-and-clears) and check them against
the model at the end. Every rate, latency, efficiency and RNR figure is the
same as in release 1.0 to the digits below, and only the wall times changed,
because the machine was more loaded.

| case | port rate share, lowest to highest | hit latency | channel efficiency | drain | RNR per port | wall |
|---|---|---|---|---|---|---|
| `req2_256` | 1.000 | 6.91 µs | 91.9%, 91.3% | 99.999 MB/s | 0 | 6,257 s |
| `req2_1440` | 1.000 | 12.43 µs | 93.2%, 92.5% | 99.995 MB/s | 0 | 4,805 s |
| `req2_mixed` | 1.000 | 15.83 µs | 93.1%, 92.5% | 99.997 MB/s | 0 | 4,889 s |
| `link_loss` | 0.864 (port 0, lost four times) to 1.000 | 12.38 µs | 93.3%, 92.8% | 100.03 MB/s | 0 | 429 s |
| `req4_misses` | 1.000 | 6.44 µs | 89.7%, 88.4% | 99.73 MB/s | 0 | 208 s |
| `req4_walk_limit` | 0.940 to 1.000 | 7.28 µs | 81.6%, 77.5% | 99.91 MB/s | 0, 0, 56, 3 | 174 s |
| `req4_host_commands` | 1.000 | 8.60 µs | 85.9%, 85.2% | 99.73 MB/s | 0 | 260 s |
| `drain_burst_full_rate` | 1.001 | 31.04 µs (reads stopped) | 93.0%, 92.4% | 172.9 MB/s | 0 | 395 s |
| `one_bank_lockstep` | 1.000 | 8.74 µs | 79.8%, 79.2% | 99.82 MB/s | 0 | 99 s |
| `fence_nonblocking` | 1.000 | 6.40 µs | 92.5%, 91.8% | 99.82 MB/s | 0 | 319 s |
| `host_read_pause` | 0.997 | 60.26 µs (reads stopped) | 93.5%, 92.8% | 99.89 MB/s | 0 | 201 s |
| `stride_sweep` | 0.804 to 0.837 over the whole run; strides of 4 KB and more have no bar | 9.37 µs | 92.3% at 256 B to 81.2% at 64 KB (channel 0) | 102.4 MB/s | 166, 8, 94, 16 | 165 s |
| `short_check` | check of the flow, no rate bar | 8.77 µs | not measured | none | 0 | 43 s |

The four losses of `link_loss` ended their aborted writes 6.65, 18.65,
10.65 and 4.77 µs after the control (bar 100 µs).

### Release 1.0, commit 7ec8424

The release run (`make release` on a clean checkout of commit 7ec8424) ran
all 13 cases of `make full` four at a time in 93.6 min beside the other
release stages, and every case passed every check of section 1. Its figures
are listed below (from each case's `full_report.txt`; latency is the
longest of the hit writes).

| case | port rate share, lowest to highest | hit latency | channel efficiency | drain | RNR per port | wall |
|---|---|---|---|---|---|---|
| `req2_256` | 1.000 | 6.91 µs | 91.9%, 91.3% | 99.999 MB/s | 0 | 5,513 s |
| `req2_1440` | 1.000 | 12.43 µs | 93.2%, 92.5% | 99.995 MB/s | 0 | 4,395 s |
| `req2_mixed` | 1.000 | 15.83 µs | 93.1%, 92.5% | 99.997 MB/s | 0 | 4,536 s |
| `link_loss` | 0.864 (port 0, lost four times) to 1.000 | 12.38 µs | 93.3%, 92.8% | 100.03 MB/s | 0 | 319 s |
| `req4_misses` | 1.000 | 6.44 µs | 89.7%, 88.4% | 99.73 MB/s | 0 | 203 s |
| `req4_walk_limit` | 0.940 to 1.000 | 7.28 µs | 81.6%, 77.5% | 99.91 MB/s | 0, 0, 56, 3 | 213 s |
| `req4_host_commands` | 1.000 | 8.60 µs | 85.9%, 85.2% | 99.73 MB/s | 0 | 222 s |
| `drain_burst_full_rate` | 1.001 | 31.04 µs (reads stopped) | 93.0%, 92.4% | 172.9 MB/s | 0 | 276 s |
| `one_bank_lockstep` | 1.000 | 8.74 µs | 79.8%, 79.2% | 99.82 MB/s | 0 | 118 s |
| `fence_nonblocking` | 1.000 | 6.40 µs | 92.5%, 91.8% | 99.82 MB/s | 0 | 273 s |
| `host_read_pause` | 0.997 | 60.26 µs (reads stopped) | 93.5%, 92.8% | 99.89 MB/s | 0 | 199 s |
| `stride_sweep` | 0.804 to 0.837 over the whole run; strides of 4 KB and more have no bar | 9.37 µs | 92.3% at 256 B to 81.2% at 64 KB (channel 0) | 102.4 MB/s | 166, 8, 94, 16 | 156 s |
| `short_check` | check of the flow, no rate bar | 8.77 µs | not measured | none | 0 | 74 s |

Each of the three fills placed all 33,549,304 data words of the pool with no
word wrong, missing or outside the expected set (515,016, 91,568 and 88,476
records). The four losses of `link_loss` ended their aborted writes 6.65,
18.65, 10.65 and 4.77 µs after the control (bar 100 µs). The tables that
follow are those of the earlier runs.


The three fills of requirement 2 ran on commit 2a79aa2 with uncommitted
changes, and the other cases on commit 760e213 with uncommitted changes.
Every run passed every check of section 1. With four runs side by side the
whole of `make full` takes about two hours, set by the 256-byte fill.

The three fills are listed below. Each one filled every
data page of the pool, 8,047 pages or 32.96 MB per port, and the scan then
found all 33,549,304 written words of the pool as expected, with the ring
full and no word written outside the expected set. Each port's rate share
bar is 0.99, the drain bar is 99 MB/s, the efficiency bar 70% per channel
and the hit latency bar 20 µs.

| writes | writes per port | port rate, MB/s | rate share | drain | RNR, NAK | efficiency, channels 0 and 1 | busy share | hit latency | records | simulated, wall |
|---|---|---|---|---|---|---|---|---|---|---|
| 256 bytes | 128,752 | 90.39 to 90.40 | 1.000 | 100.0 MB/s | 0, 0 | 91.9%, 91.3% | 51.8%, 52.2% | 6.36 µs | 515,016 | 367.7 ms, 112 min |
| 1,440 bytes | 22,890 | 117.03 to 117.05 | 1.000 | 100.0 MB/s | 0, 0 | 93.2%, 92.6% | 58.4%, 58.8% | 12.27 µs | 91,568 | 284.7 ms, 90 min |
| mixed, 256 to 4,096 bytes | 22,117 | 114.63 to 114.65 | 1.000 | 100.0 MB/s | 0, 0 | 93.1%, 92.5% | 57.7%, 58.1% | 15.80 µs | 88,476 | 290.6 ms, 91 min |

The mixed writes cycle through 256, 1,440, 512, 2,880, 1,000, 4,096, 300
and 1,439 bytes, so that some writes take two or three packets and cross
pages. The drain checked 7.0 M to 9.1 M words per run, and the write share
of each channel was 0.500. A few lines of the 256-byte report follow.

```
port0_rate_mbs 90.387
port0_line_mbs 90.386
drain_rate_mbs 99.999
channel0_efficiency 0.9187
channel1_efficiency 0.9130
scan_written 33549304
scan_wrong 0
scan_missing 0
scan_outside 0
records 515016
```

The four losses of `link_loss` are listed below. Port 0 sends writes of eight
1,440-byte packets, so that a write is open when its loss is detected, and
ports 1 to 3 send single-packet writes at line rate. The abort time runs from
the control at the pins to the last ST_ABORTED completion at the bridge
(bar 100 µs). The gap is the longest time without a completion on ports 1 to
3 over 200 µs from the loss (bar 20 µs), and the rate share covers the same
window.

| loss cause | EV_PORT_LOST after | aborted writes | abort time | gap on ports 1 to 3 | rate share of ports 1 to 3 |
|---|---|---|---|---|---|
| RXC stopped | 1.48 µs | 1 | 6.54 µs | 12.87 to 12.91 µs | 1.012 |
| RXC at +3% | 12.48 µs | 1 | 18.69 µs | 13.24 to 13.28 µs | 1.010 to 1.011 |
| in-band link down | 9.51 µs | 1 | 10.17 µs | 13.65 to 13.69 µs | 1.005 to 1.010 |
| PHY_INT_N asserted | 0.45 µs | 1 | 4.79 µs | 13.29 to 13.36 µs | 1.011 to 1.012 |

Each EV_PORT_LOST carried its cause bit and a count of aborted writes equal
to the aborted completions. The control was undone 300 µs after the loss,
and EV_PORT_UP followed within 16.8 µs of that. The aborted write was sent
again after SYNC and placed whole. The other ports' shares lie above 1.0
because their completions came sooner while port 0 was away. The run drained
100.0 MB/s and took 324 s for 19.3 ms.

The other runs are listed below. Latency is that of the hit writes.

| case | source | traffic | port rate share | latency | RNR | channel efficiency | wall time |
|---|---|---|---|---|---|---|---|
| `req4_misses` | requirement 4 | port 0 256-byte hits, ports 1 to 3 1,440-byte writes three pages apart | 1.000 on all four | 6.38 µs | 0 | 0.900, 0.883 | 221 s |
| `req4_walk_limit` | requirement 4 | port 0 256-byte hits, ports 1 to 3 256-byte writes three pages apart | 1.000, 0.980, 0.824, 0.887 | 5.89 µs | 0, 18, 191, 117 | 0.826, 0.780 | 242 s |
| `drain_burst_full_rate` | DR-1 | 1,440-byte writes, host reading in 20 µs bursts with four drains outstanding and unpaced | 1.001 | 31.37 µs (reads stopped) | 0 | 0.930, 0.924 | 182 s |
| `one_bank_lockstep` | DR-13 | 258-byte writes from one byte before a stripe, every page in bank 0 | 1.000 | 6.67 µs | 0 | 0.798, 0.791 | 111 s |
| `fence_nonblocking` | DR-16 | port 0 256-byte hits, ports 1 to 3 11,520-byte writes four pages apart | 1.000 | 6.39 µs | 0 | 0.926, 0.919 | 297 s |
| `host_read_pause` | DR-18 | 1,440-byte writes, reads stopped for 50 µs in every 250 µs | 0.997 | 59.99 µs (reads stopped) | 0 | 0.935, 0.929 | 186 s |

In `drain_burst_full_rate` the drain took 174.4 MB/s while all four ports
kept line rate. In `req4_walk_limit` ports 1 to 3 were held at the walk
limit, which their RNR counts show, and the hit latency of port 0 stayed at
5.89 µs (bar 20 µs).

The stride sweep (`stride_sweep`, DR-2) writes 240 writes of 256 bytes per
port at each stride, on pages allocated contiguously per port. Its segments
are listed below. The write share is that of channel 0 (bar 0.45 to 0.55),
and the rate share bar of 0.99 applies to strides below 4 KB.

| stride | write share, channel 0 | efficiency, channels 0 and 1 | port rate share |
|---|---|---|---|
| 256 B | 0.500 | 0.925, 0.918 | 0.999 to 1.004 |
| 512 B | 0.500 | 0.919, 0.905 | 1.000 to 1.001 |
| 1 KB | 0.500 | 0.902, 0.876 | 0.999 to 1.001 |
| 2 KB | 0.500 | 0.867, 0.825 | 1.001 |
| 4 KB | 0.501 | 0.827, 0.783 | 0.881 to 1.000 (no bar) |
| 8 KB | 0.500 | 0.827, 0.777 | 0.640 to 0.889 (no bar) |
| 16 KB | 0.499 | 0.820, 0.771 | 0.645 to 0.929 (no bar) |
| 32 KB | 0.500 | 0.823, 0.775 | 0.644 to 0.889 (no bar) |
| 64 KB | 0.501 | 0.824, 0.779 | 0.640 to 0.919 (no bar) |

From 4 KB on the ports answered 189, 33, 127 and 77 RNRs in all, and as
many NAKs. The run took 202 s for 10.8 ms.

## 3 Runs that decided something

The first whole-pool scans found every ring record with its 32-bit words
swapped in pairs, w1 at the record's address and w0 four bytes above it,
against the pool order of the specification. The ring writer was changed to
pool order in commit aedc764, and the scan compares with the specification's
order. The three fills started before that change were stopped and started
again.

A scan that began as soon as the last completion reached the host found the
ring copy of that record still missing (8 words). The scan now starts 20 µs
after the last record.

The first `link_loss` runs used single-packet writes on every port. No write
was open when a loss was detected, so none was aborted and the abort time
could not be measured. With writes of eight packets on every port the other
ports completed only every 98 µs, so the gap figure could not show a stall.
Port 0 now sends the long writes and takes every cause. On the tree of those
first runs EV_PORT_LOST carried no cause bit and a count of zero for all four
causes. Both now match, and the case checks them.

The first stride sweep applied the line-rate bar at every stride and missed
it from 4 KB on, with shares from 0.650 to 0.976 where it missed. At those
strides every write opens a new page, and four ports ask for a prefetch
every 2.85 µs each, against 0.9 µs per walk, so the writes are not on cache
hits. The section on walk time in the
specification assumes that a stream takes at least 11.4 µs to cross a page,
which such a stream does not. The bar now applies to strides below 4 KB, and
the larger strides are reported.

The first `drain_burst_full_rate` run applied the 20 µs latency bar and
measured 31.45 µs. The host stopped reading for 20 µs at a time, and the
specification's latency holds only while the bridge accepts data, so the
figure is reported without a bar. `host_read_pause` is treated alike.

`req4_misses` sends 1,440-byte writes three pages apart on ports 1 to 3.
Their walks fitted within the backlog, so the ports ran at line rate without
an RNR and never reached their admission limits. `req4_walk_limit` sends
256-byte writes instead, which held the ports at the walk limit.

## 4 Planted faults

Each check was seen to fail once on `short_check` (a few pages per port
through every check, 70 s) with a fault planted by `FULL_PLANT=<name>
scripts/sim_full.sh short_check`, or with `FULL_CHECK_PLANT=bar` for the bars,
on commit 2a79aa2 with uncommitted changes. The runs are listed below, and
each failed on its own fault alone.

| fault | check that failed | message |
|---|---|---|
| `data`: one bit of a payload word flipped in the SDRAM model before the scan | whole pool, wrong data | `wrong data at 0000104, 87a53926, expected 87a53826` |
| `drain`: the expected value of the 101st drained word flipped | drain | `drain at 5ccd190: 8587ac84, expected 8587ac85` |
| `ring`: one bit of a kept record flipped | whole pool, ring | `wrong ring record word at 7e001a4, 0000000d, expected 0000010d` |
| `completion`: the length of the third completion read one byte longer | completions | `port 0: completion 0004 ... length 257, expected ... length 256` |
| `table`: one page-table word flipped | whole pool, page tables | `wrong page-table entry at 7dbd010, 000078bc, expected 000079bc` |
| `outside`: a word written in a root page beyond its entries | whole pool, outside | `page-table word outside the tables at 7dbcf00` |
| `bar`: a rate bar of 1.5 times line rate added | bars | `MISS port0_rate_share 1.0005 >= 1.5` |

## 5 Not run and weak points

- `make full` was not run as one command from a clean checkout. Its cases
  ran through the same script in two batches on working trees that later
  commits changed, and each figure names the commit it was run on.
- The payload, ring and page-table checks use the testbench's own pattern
  functions. The reference model places only the writes that touch 24
  sampled pages per run, which is where the two are tied together.
- The efficiency rests on the controller's own busy count, so a controller
  that idled with work queued would look efficient. The share of busy cycles
  (52% to 66% under full load) is reported beside it.
- Rates are taken from completion times, so a change of completion latency
  over a short window reads as a rate, as in the loss windows (up to 1.012
  of line rate).
- Each loss cause was applied once, on port 0, at one point of a write. The
  aborted writes were re-sent after SYNC and placed whole, so no run ended
  with a partly placed write in the pool.
- In `fence_nonblocking` the neighbours' misses cost no RNR, so their
  recovery was milder than the case of DR-16. In `drain_burst_full_rate` the
  host read at 400 MB/s for half of the time only.
- Every run used one set of receive clock offsets and one seed. The
  whole-pool file of the short cases (`pool.txt`, up to 600 MB here) is
  removed after each full-length run, since the scan above replaces it.

## 6 Prefetch rule and walker reads (commit dfa8b69 with uncommitted changes)

The walker took a prefetch from every lookup, where the specification
(section 6.3) prefetches the next page only after a hit or a fill and only
when that page is not cached. It now offers rpn + 1 after a hit or a demand
fill, looks the page up in the cache and walks it only on a miss. In the same
change the SDRAM channel stopped holding walker reads behind queued writes
that share their row hash, which had made one walk of `recovery_walk_bound`
take 1.100 µs (`doc/verification.rst`, section 2.5). Both cases were rerun
here because the extra walks spend the walk budget that they depend on.

Each case ran through `scripts/sim_full.sh -j 2 stride_sweep req4_walk_limit`
on two exported trees, commit dfa8b69 as committed ("before") and the same
commit with the uncommitted changes to `walker.sv`, `xlate_cache.sv` and
`sdram_channel.sv` ("after"). Every check and bar passed in all four runs.
The previous figures of section 2 were taken on commit 760e213, and most of
their difference from "before" comes from the commits in between.

```
build/full/runs/stride_sweep: 58 bars, 12288 model words, 0 errors
build/full/runs/req4_walk_limit: 7 bars, 12288 model words, 0 errors
req4_walk_limit  port0_rate_share 1.00000  rnr 0 37 201 132  hit_latency_max_us 6.243
```

The figures of `req4_walk_limit` are listed below.

| figure | 760e213 | dfa8b69, before | dfa8b69, after |
|---|---|---|---|
| port rate share, ports 0 to 3 | 1.000, 0.980, 0.824, 0.887 | 1.000, 0.967, 0.822, 0.883 | 1.000, 0.962, 0.816, 0.874 |
| RNR, ports 0 to 3 | 0, 18, 191, 117 | 0, 32, 194, 122 | 0, 37, 201, 132 |
| hit latency of port 0 | 5.89 µs | 6.46 µs | 6.24 µs |
| channel efficiency | 0.826, 0.780 | 0.827, 0.783 | 0.825, 0.783 |
| longest walk | not logged | 1.967 µs | 1.744 µs |

The segments of `stride_sweep` are listed below, with the channel
efficiencies and the port rate shares of each tree. The write share of
channel 0 was 0.499 to 0.501 in every segment of both trees.

| stride | efficiency, before | efficiency, after | rate share, before | rate share, after |
|---|---|---|---|---|
| 256 B | 0.924, 0.919 | 0.924, 0.918 | 0.999 to 1.004 | 0.999 to 1.004 |
| 512 B | 0.918, 0.904 | 0.918, 0.904 | 1.000 to 1.001 | 1.000 to 1.001 |
| 1 KB | 0.900, 0.877 | 0.898, 0.878 | 0.999 to 1.000 | 0.999 to 1.000 |
| 2 KB | 0.865, 0.823 | 0.863, 0.822 | 1.001 | 1.001 |
| 4 KB | 0.827, 0.782 | 0.822, 0.777 | 0.843 to 0.987 | 0.826 to 0.988 |
| 8 KB | 0.825, 0.777 | 0.825, 0.773 | 0.645 to 0.920 | 0.645 to 0.822 |
| 16 KB | 0.819, 0.775 | 0.821, 0.775 | 0.640 to 0.869 | 0.651 to 0.858 |
| 32 KB | 0.827, 0.778 | 0.824, 0.772 | 0.630 to 0.871 | 0.640 to 0.843 |
| 64 KB | 0.821, 0.780 | 0.820, 0.781 | 0.630 to 0.898 | 0.635 to 0.869 |

Before the change the sweep answered 198, 41, 144 and 92 RNRs with a worst
hit latency of 8.31 µs, and after it 195, 58, 145 and 83 with 9.26 µs (bar
20 µs). The longest walk was 1.711 µs before and 1.667 µs after.

Below 4 KB, where the bars apply, nothing moved by more than 0.002. From 8 KB
on, the best port of each segment lost up to 0.10 of line rate and the worst
gained about 0.01. Each write at those strides misses, and its fill now offers
a next page that the stream skips. A likely cause is that these prefetches
are now walked more often, where a candidate taken at the miss could be
replaced by the next miss before its walk. The walk counts of these runs are
not recorded, so this was not measured. In
`req4_walk_limit` ports 1 to 3 lost up to 0.009 of line rate and answered 5
to 10 more RNRs, while the hit latency of port 0 fell by 0.2 µs.

The longest walks of both cases, 1.67 µs to 1.97 µs in all four runs, exceed
the 0.94 µs of the specification (section 8.3). Both cases drain 100 MB/s,
and the channel serves the priority lane only after a drain stripe read has
ended instead of at the next word boundary (specification, section 6.4). The
top-level case `walk_bound_during_drain` shows the same, and it fails. Only
the two cases named above were rerun, and the other full-length cases were
not.
