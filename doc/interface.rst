########################
Interface specification
########################

1 Signals
=========

The card meets the outside world at four RGMII ports with their PHY
management pins, two SDR SDRAM channels, a USB bridge in 245 synchronous
FIFO mode and a board reset. The signal groups are listed below. Ball
assignments and bank voltages are given in the pin and bank plan, and the
timing at each interface in the clock and reset plan, which also give the
top-level port names.

=====================  =====  ===========  =======  =================================================
signal                 width  direction    level    use
=====================  =====  ===========  =======  =================================================
RXC                    1      in           2.5 V    receive clock of port n, 125 MHz
RX_CTL, RXD            1, 4   in           2.5 V    receive data, double data rate
TXC                    1      out          2.5 V    transmit clock, 125 MHz
TX_CTL, TXD            1, 4   out          2.5 V    transmit data, double data rate
MDC                    1      out          2.5 V    management clock, shared by the four PHYs
MDIO                   1      in/out       2.5 V    management data, one per PHY
PHY_RESET_N            1      out          2.5 V    PHY reset, one per PHY
PHY_INT_N              1      in           2.5 V    PHY interrupt, one per PHY
REF_CLK                1      in           both     25 MHz references of PLL UL, UR and LL
SD_CLK, CKE            1, 1   out          3.3 V    SDRAM clock and clock enable, per channel
CS_N, RAS_N, CAS_N,    4      out          3.3 V    SDRAM command, per channel
WE_N
BA, A                  2, 13  out          3.3 V    SDRAM bank and address, per channel
DQM, DQ                4, 32  out, in/out  3.3 V    SDRAM byte masks and data, per channel
BR_CLK                 1      in           3.3 V    bridge clock, 100 MHz
DATA, BE               32, 4  in/out       3.3 V    bridge data and byte enables
TXE_N, RXF_N           1, 1   in           3.3 V    bridge can take data, bridge has data
WR_N, RD_N, OE_N       1,1,1  out          3.3 V    write strobe, read strobe, output enable
RESET_N, SIWU_N        1, 1   out          3.3 V    bridge reset, send immediate
WAKEUP_N               1      in/out       3.3 V    bridge wake-up
GPIO0, GPIO1           1, 1   in/out       3.3 V    bridge GPIO
BOARD_RESET_N          1      in           3.3 V    resets all clock domains
=====================  =====  ===========  =======  =================================================

2 Ethernet ports
================

2.1 Electrical
--------------

Each port runs RGMII at 1000 Mb/s and 2.5 V. The PHY must send in-band
status between frames, because the card takes link state and speed from it.
A port whose in-band status reports a speed other than 1000 Mb/s is lost
(section 2.5). The card has no MAC or IP address of its own. It accepts frames
to any destination and answers from the addresses it was sent to.

2.2 Received frames
-------------------

A data frame carries one transport packet. Its layout and the checks made on
each field are given below. Offsets count from the first byte after the
start-of-frame delimiter.

=========  ==================  ==============================================
offset     field               check
=========  ==================  ==============================================
0-5        destination MAC     none, used as source of answers
6-11       source MAC          none, used as destination of answers
12-13      EtherType           0x0800
14         version and IHL     0x45
15         DSCP and ECN        ignored
16-17      IP total length     60 + payload length
18-19      identification      ignored
20-21      flags and offset    MF clear and offset zero, DF ignored
22         TTL                 ignored
23         protocol            17
24-25      header checksum     correct
26-29      source IP           none, used as destination of answers
30-33      destination IP      none, used as source of answers
34-35      UDP source port     none, used as destination port of answers
36-37      UDP destination     0xAB00
38-39      UDP length          40 + payload length
40-41      UDP checksum        ignored
42-73      transport header    data opcode, payload length 1 to 1,440
74-        payload             payload length bytes
end        FCS                 CRC-32 correct, directly after the payload
=========  ==================  ==============================================

The transport header layout is given in the specification, section 3.1. A
frame fails its header when any check above fails, when it carries an answer
or unknown opcode, or when it is longer than 1,518 bytes. Frames with a VLAN
tag therefore fail as well. Frames received with RX_ER, cut short, or with
bytes after the FCS count in RP_FCS_ERRORS, or in RP_HDR_ERRORS when a CRC
over all their bytes is correct.

2.3 Answers
-----------

The card answers each received frame as given below. Duplicate and gap are
judged by 24-bit modular distance. A PSN up to 2^23 below the expected one is
a duplicate, and one up to 2^23 - 1 above it is a gap.

==============================================  ====================================  ==============
received frame                                  answer                                counter
==============================================  ====================================  ==============
bad FCS                                         none                                  RP_FCS_ERRORS
header error (section 2.2)                      none                                  RP_HDR_ERRORS
expected PSN, or SYNC while waiting for SYNC,   ACK, coalesced                        RP_FRAMES_OK,
admitted and committed
                                                                                      RP_BYTES
expected PSN, not admitted                      RNR with this PSN                     RP_RNR_NAKS
duplicate                                       ACK of the last admitted PSN at once  RP_DUPLICATES
first gap of an episode                         NAK with the expected PSN             RP_SEQ_NAKS
any other frame during an episode               none                                  RP_SEQ_NAKS
data packet without SYNC while the port         none                                  RP_SYNC_DROPS
waits for SYNC, any frame while the port is
disabled
==============================================  ====================================  ==============

An answer that finds the port's answer FIFO full is dropped and counted in
RP_REPLY_DROPS. The sender then recovers by its retransmit timeout.

An episode starts with the first frame that is not admitted or is out of
sequence and ends when the expected PSN is admitted. Frames with a bad FCS
or a header error neither start nor end an episode. An ACK is sent after
eight admitted frames, or 10 µs after the first frame that has not been
acknowledged, whichever comes first. It carries the last admitted PSN and
covers all frames up to it. Every answer acknowledges the PSNs before the
one it carries, so it restarts the count of eight and the 10 µs. The admission rules are given in the
specification, section 6.1, and the defaults of their limits in section 5
below.

2.4 Transmitted frames
----------------------

The card transmits only answers. Each answer is a 78-byte frame whose fields
are given below. The addresses and ports are those of the most recent data
frame received on the port.

=========  ==================  ==================================================
offset     field               value
=========  ==================  ==================================================
0-5        destination MAC     source MAC of the received frame
6-11       source MAC          destination MAC of the received frame
12-13      EtherType           0x0800
14-15      version, IHL, DSCP  0x4500
16-17      IP total length     60
18-19      identification      0
20-21      flags and offset    0x4000 (DF)
22-23      TTL and protocol    64, 17
24-25      header checksum     computed
26-29      source IP           destination IP of the received frame
30-33      destination IP      source IP of the received frame
34-35      UDP source port     0xAB00
36-37      UDP destination     source port of the received frame
38-39      UDP length          40
40-41      UDP checksum        0
42-73      transport header    opcode, flags and PSN as in the specification,
                               section 3.2, other fields zero
74-77      FCS                 CRC-32
=========  ==================  ==================================================

2.5 Link supervision and PHY management
---------------------------------------

A port is lost when its RX clock stops for 1 µs, when the clock is more than
2% away from 125 MHz over a 16 µs window, when in-band status reports link
down or a speed other than 1000 Mb/s, or when PHY_INT_N asserts while the port
is up. A lost port stops answering, and its open writes are aborted as given
in the specification, section 7.3. Frames that end after a loss cause begins
are dropped without an answer, uncounted or counted in RP_RNR_NAKS, until
the loss is detected, and before that they are answered as usual. R_STATUS bit n is clear while port n is
not up. The port stays down until its EV_PORT_LOST has been queued and its
last aborted completion has been posted. When its clock and link return
after that, the port posts EV_PORT_UP and waits for a SYNC packet.
EV_PORT_UP is posted when clock and link are up, also while the port is
disabled, so it can precede the enable of section 9.5, step 4.

MDC runs at 2.25 MHz and carries IEEE 802.3 clause 22 frames. The host sets
each PHY's interrupt mask by an MDIO write (section 5) so that only link
changes assert PHY_INT_N, and again after it takes a PHY through reset by
R_PHY_CONTROL. After PHY_INT_N the card reads the PHY's interrupt status
register, which clears the interrupt in the PHY. The register numbers depend
on the PHY part, so the status register number is set in R_PHY_CONTROL.
PHY_RESET_N is low while BOARD_RESET_N is low.

3 Host bridge
=============

3.1 Bus
-------

All bridge signals are sampled and driven on the rising edge of BR_CLK. The
card reads a word from the host in each cycle in which it holds OE_N and
RD_N low and RXF_N is low, and it asserts OE_N one cycle before RD_N so that
the bus turns around. It writes a word in each cycle in which it holds WR_N
low and TXE_N is low, and drives BE to 0xF with each word. A read burst ends when RXF_N
rises, also inside a command, and the read burst taken once per 512 words
sent can begin inside a record. The host's streams stay whole. When both
directions have words waiting, the card turns to read a burst of up to 64
words once per 512 words that it sends, and whenever TXE_N is high.
SIWU_N is held high. RESET_N is held high as well, so the bridge chip is
reset only by its own power-on reset, and the words it holds in both
directions survive every reset of the card.

The card decides each word from TXE_N as registered at the edge before, so
two words can be on their way to the bridge when TXE_N rises. A word that
meets TXE_N high is sent again, and so is the word behind it. TXE_N must
therefore stay high for at least two cycles each time it rises, because a
bridge that took the second word would receive it twice. The first word of
a write burst is taken at the fourth edge after the first edge with TXE_N
low, and a burst that has only waited for TXE_N resumes at the second edge.
A read burst that began while TXE_N was high, and still has words to read,
ends only at a 64-cycle boundary of the burst, so the first word after it
can follow the fall of TXE_N by up to 69 cycles.

The bound of requirement 4 (specification, section 8.4) assumes that TXE_N
stays low throughout the latency, from the last FCS byte of a write to the
last word of its completion record. When TXE_N rises in that time, the time
it stays high is added to the latency, and each fall costs up to 4 cycles,
or 69 cycles when host commands wait. How short a TXE_N-low window can be
depends on the bridge chip, which the documents do not name. The figures
marked (a) below assume a chip that raises TXE_N only when its transmit
buffer is full and lowers it once it has passed at least one USB packet of L
words to the host, so every window lasts until the card has written L words.
The 474 words of the bridge term then meet at most ceil(473 / L) falls of
TXE_N. The worst latency of 19.94 µs (7.15 µs + 4.71 µs + 2,304 bytes at
285.2 MB/s) grows as listed below, without the time during which TXE_N is
high.

========================================  =====  ================  ================
shortest window L                         falls  no command waits  commands waiting
========================================  =====  ================  ================
128 words, a 512-byte packet (a)          4      20.10 µs          22.70 µs
256 words, a 1,024-byte packet (a)        2      20.02 µs          21.32 µs
1,024 words, a 4 KB buffer (a)            1      19.98 µs          20.63 µs
========================================  =====  ================  ================

Requirement 4 is therefore met only while TXE_N stays low through the
latency, or falls once with no command waiting. A host that relies on the
bound reads the bridge fast enough that the chip's transmit buffer never
fills. A window that closes before the card has written a word is outside
the assumption, and a record can then take tens of microseconds. The
top-level testbench saw about 80 µs with TXE_N low for 3 cycles in every 12
(verification plan, section 2.4).

3.2 Commands and answers
------------------------

The command formats are given in the specification, section 3.8. The answer
to each command is listed below.

=================  ====================================================================
command            answer
=================  ====================================================================
register write     none, except an acknowledgement for R_DESC_COMMIT and R_INVALIDATE,
                   or EV_DESC_REFUSED for a refused commit
register read      one register read data record
page-table write   none
drain              drain data records covering the range, in address order, each
                   within one 256-byte stripe
barrier            one acknowledgement, after all earlier commands have taken effect
                   and their answers have been sent
sync               none
bad command        EV_BAD_COMMAND, and the command has no other effect
=================  ====================================================================

A page-table write has taken effect for a barrier when its entry is in the
SDRAM array. Commands are executed in the order received, except writes to
R_RING_CONSUMER, which take effect at once. An unknown opcode makes the card
skip that word and take the next word as a new command. Answers of register
reads leave in execution order. Drain data can follow the answers of later
commands, and a host that needs an order waits for a barrier. The
acknowledgement of a commit or invalidate precedes the answers of all later
commands (section 3.5).

3.3 Records
-----------

The record formats are given in the specification, section 3.9. Completion,
event, register read data and acknowledgement records leave in the order in
which they were posted, and drain data leave after them at record
boundaries. Completions and events carry one 32-bit sequence number that
grows by one per record. Completions of one port leave in the order of that
port's writes. Aborted completions of a lost port leave only when no other
record waits. A completion is sent only after all bytes of its write are in
the SDRAM array.

3.4 Completion ring
-------------------

When R_RING_BASE bit 31 is set, completion and event records are also
written to a ring of 65,536 records in the pool, at
R_RING_BASE[14:0] x 4,096 + 32 x (sequence mod 65,536). R_RING_BASE[14:0]
must not exceed 32,256, so that the ring fits in the pool. R_RING_PRODUCER
holds the sequence number of the next record, also with the ring disabled,
and a drain of the ring issued after reading it returns all records below
it. The host writes the sequence
number of its oldest unconsumed record to R_RING_CONSUMER. When
R_RING_PRODUCER - R_RING_CONSUMER equals 65,536, posting stalls until the
host writes a new consumer index. No record is overwritten.

3.5 Commit and invalidate acknowledgements
------------------------------------------

A commit or invalidate is acknowledged when the cache sweep of its region
index has finished and the last word of every placement that used the old
state has been taken by the write path. A placement used the old state when
its packet was checked before the table write, or when it used a translation
cached before the sweep. Its words can then still wait in the channel
queues, and the completion of its write can follow the acknowledgement. The
card executes no later command until the acknowledgement has been posted,
apart from writes to R_RING_CONSUMER. After the acknowledgement a host may
rely on the outcomes listed below.

=============================  ==========================================================
later request                  outcome
=============================  ==========================================================
packet with the old key        Checked against the new descriptor. After a revoke, or a
                               commit with a new tag, it fails with ST_BAD_KEY and places
                               nothing.
write to a region committed    Every word placed under the old state enters its channel
later on the same pages        queue ahead of any word of the new region, and a channel
                               writes its queue in order, so each byte ends with the
                               value of the new region's write.
page-table write to those      Issued after every queued write to the same bytes, so it
pages                          is never overwritten by a word of the old state.
drain of those pages           Every stripe read enters its channel queue behind the words
                               of the old state and is served after every write queued
                               ahead of it. Each byte returns the value placed under the
                               old state or that of a later write.
completion of a write under    Can follow the acknowledgement. It is posted only after
the old state                  the write's bytes are in the SDRAM array, and reports the
                               bytes placed before the command took effect.
=============================  ==========================================================

Each outcome rests on the order within one channel, because every byte
belongs to one channel, and survives an SDRAM reset, which replays each queue
in its original order. The outcomes hold for a port that is lost while the
command waits as well. A port lost before it has answered the command
answers only after every write it aborted has had both fences acknowledged,
so each word it placed is in the SDRAM array before the acknowledgement.
The acknowledgement also follows that port's EV_PORT_LOST and every
ST_ABORTED completion of the loss, so the host has the whole report of the
loss when the acknowledgement arrives. A port lost after it has answered had
already finished its placements under the old state.

The acknowledgement waits while completions and events cannot be posted,
which is the case while the ring is full, or while the bridge is held in
reset with the ring disabled. Later commands wait with it. A write to
R_RING_CONSUMER still takes effect (section 3.2), so a host frees a full
ring and the command completes. Two host rules keep that write within
reach:

1. The host writes R_RING_CONSUMER for the records it has taken, from the
   stream or from the ring, without waiting for the answer of any other
   command. A host that consumes a record only once it has drained the data
   that the record reports can fill the ring while its drains wait behind
   the command.
2. While its ring can be full, the host sends at most 16 commands, writes to
   R_RING_CONSUMER not counted, after a commit, invalidate or barrier whose
   acknowledgement it has not received. The card holds 17 commands that it
   has read and not yet taken, and reads a consumer write with 17 commands
   between it and a waiting command but not one with 18 (specification,
   section 3.8). The limit of 16 keeps one command as a margin.

3.6 Recovery after a reset
--------------------------

Only a bridge reset cuts a record, a drain stripe or a command at the pins
(specification, section 7.4). After a reset of any one domain the host
finds the next whole record and the next whole drain record as given
below, without reloading the card.

==============  ============================================================================
domain          host
==============  ============================================================================
rx_clk[n]       Nothing to recover. EV_PORT_LOST and EV_PORT_UP report the loss.
tx_clk          Nothing to recover.
sdram_clk       Nothing to recover. Drains resume after the release, and no drain word is
                lost or repeated. No record reports the reset, and refresh stops while
                sdram_clk is held, so a hold longer than the parts' retention (64 ms) can
                corrupt the pool and its page tables unseen.
core_clk        The stream stays whole. Records posted before the reset arrive first, then
                four EV_CORE_RESET events. A drain record on the pins at the reset is
                finished, and the rest of every drain issued before it is never sent.
                Commands read before the reset are discarded, and those that the host sent
                before it learned of the reset can be executed on the reset card. The host
                follows the core procedure below.
bridge_clk      The marker run and the filler after it show the reset. The host applies
                the rule of the specification, section 3.9, to the record it was receiving,
                and then follows the bridge procedure below.
==============  ============================================================================

After a core reset the host proceeds as follows.

1. On the first EV_CORE_RESET it sends three sync commands with the last
   bridge reset number it has seen, then a barrier with a tag that none of
   its unanswered commands carries, and nothing else until the barrier is
   acknowledged. It ignores every register read data and acknowledgement
   record that arrives before that acknowledgement, because they can answer
   commands sent before the host learned of the reset.
2. It sets the card up again by sections 9.3 to 9.5 and sends again the
   drains whose records it lacks. It commits again, or revokes, every region index named
   by a commit that it sent before its sync commands, because such a commit
   can have been executed with staging registers at their reset values.

If a bridge reset falls before the barrier is acknowledged, the host
ignores the count of that EV_BRIDGE_RESET, because its sync commands may
not have been executed, and after the bridge procedure starts the core
procedure again.

After a bridge reset the host proceeds as follows.

1. On a filler whose reset number it has not answered yet, it sends three
   sync commands with that number (specification, section 3.8). With the
   ring enabled it then writes R_RING_CONSUMER with the sequence number of
   the oldest record it has not taken, even when it believes the ring has
   room, because the reset can have lost records and an earlier consumer
   write. It sends no other command until step 2. The card takes the
   consumer write once it has read the sync commands, and EV_BRIDGE_RESET
   waits for ring space like any other event.
2. It waits for the EV_BRIDGE_RESET whose word 2 holds that number, and
   ignores one with another number, which belongs to an earlier reset. Its
   count n says that the host's commands up to number n - 1 were executed.
   The host numbers its commands from zero after the sync commands that it
   sent when it opened the card or after a core reset, modulo 65,536, and
   leaves out writes to R_RING_CONSUMER. The sync commands sent after a
   bridge reset are not executed, so the numbering goes on through them. The
   host keeps fewer than 65,536 commands sent after the last one that it
   knows to have been executed, for example from its answer or from a later
   barrier's acknowledgement, so that n names exactly one command. An
   EV_CORE_RESET that arrives during this step ends the procedure, and the
   core procedure follows instead, because the core reset discarded every
   command. After power-up and a board reset this is always the case, and
   no EV_BRIDGE_RESET is posted.
3. With the ring enabled, it reads R_RING_PRODUCER and drains the ring slots
   of the completions and events that it lacks by sequence number.
4. It sends again, in their original order, every command from number n on
   and every earlier command whose answer it has not received in full, and
   no command that was answered. The answer of a drain is every drain record
   of its range. Every answer of a command taken before the reset arrives
   ahead of EV_BRIDGE_RESET or is lost, so a command sent again is answered
   once. Commands sent again take the numbers from n on, because the card
   counts only the commands it executed. Each descriptor commit that is
   sent again, whatever its number, is
   preceded by the last write to each of R_DESC_STAGE0 to R_DESC_STAGE3
   before it, because later staging writes may have been executed. A read
   of R_COUNT_CLEAR below number n is not sent again, because it would
   clear the counters a second time, and its snapshot is read back as given
   below. Every other command can be sent again as it was, because a
   repeated write stores the same value and a repeated read or drain only
   returns data again.

Drain records that arrived before the marker run are whole and carry their
PA. After the marker run every drain record belongs to a drain sent after
the sync commands, because a bridge reset ends every drain taken before it
and the card discards the stripes of older drains.

With the ring disabled, completions and events that were in the bridge at
the assertion are lost, and the host can learn of them only from the gap in
sequence numbers. Those posted during the hold wait in the card until the
release. A record that the marker rule voids is lost in the same way.

The holding registers of the region counters keep the last snapshot through
a bridge reset. A host that uses read-and-clear sends no other snapshot
command (a read of 0x0400 to 0x05FF) while a read of R_COUNT_CLEAR is
unanswered. When a bridge reset loses that answer and the read's number is
below n, the host reads R_SNAP_BYTES_LO, R_SNAP_BYTES_HI, R_SNAP_VIOLATIONS,
R_SNAP_SEQUENCE and R_SNAP_STAMP before it sends any snapshot command again.
They hold the lost snapshot, and R_SNAP_STAMP names its region with bit 24
set. These reads change nothing, so they can be repeated after a further
reset. A read of R_COUNT_CLEAR from number n on was not executed and is sent
again.

A core reset clears the counters, and a wrap also makes a counter smaller,
so the host tells the two apart by the core reset number in R_SNAP_STAMP
bits [23:16]. When two snapshots of a region carry the same number, and no
commit or read-and-clear of the region came between them, the growth
between them is their difference modulo 2^48 for bytes and 2^32 for
violations, provided that the host reads within the intervals of the
specification, section 8.8. When the numbers differ, the counters were
cleared in between, the later snapshot holds the growth since that reset,
and what grew before it is lost. The number wraps after 256 core resets.
Bit 31 of R_SNAP_STAMP is clear when no snapshot has been taken since the
last core reset, and the holding registers then read zero.

4 SDRAM channels
================

Each channel drives two 256 Mb x16 parts as one 32-bit device at 133.33 MHz.
After configuration the controller holds CKE high with NOP commands for
200 µs, then issues PRECHARGE ALL, eight AUTO REFRESH commands and LOAD MODE
REGISTER with 0x0030 (burst length 1, sequential, CAS latency 3, write
bursts as programmed). After a board or SDRAM reset the parts have been
initialized before, so the NOP wait is left out and PRECHARGE ALL follows
the reset after about 11 cycles. It issues one AUTO REFRESH every 7.8125 µs after a PRECHARGE ALL.
Reads and writes use single-bank PRECHARGE without auto precharge. DQM masks
the bytes of a partial write and is low for reads. The SDRAM timing figures
assumed are listed in the specification, section 8.2.

5 Registers
===========

Registers are read and written by bridge commands at 16-bit word addresses.
Their bit fields are given in the specification, section 5. Access, reset
value and the effect of an access are listed below.

===============  =================  ======  ============  ==========================================
address          name               access  reset         effect
===============  =================  ======  ============  ==========================================
0x0000           R_ID               RO      0x41544252    none
0x0001           R_VERSION          RO      0x00010003    release 1.3, [31:16] major, [15:0] minor
0x0002           R_CONTROL          RW      0x00000000    a disabled port drops every frame
                                                          without an answer and, once enabled
                                                          again, accepts only a SYNC packet
0x0003           R_STATUS           RO      0x00000000    live port state
0x0004           R_BACKLOG_LIMIT    RW      0x00000900    2,304 bytes of buffer space, four for
                                                          each 32-bit word of a committed
                                                          payload, values above 16,384 act as
                                                          16,384, zero refuses all frames
0x0005           R_WALK_LIMIT       RW      0x00000002    zero refuses all frames
0x0006           R_RING_BASE        RW      0x00000000    bit 31 enables the ring copy and the
                                                          ring-full stall
0x0007           R_RING_CONSUMER    RW      0x00000000    bypasses command order, a value outside
                                                          [producer - 65,536, producer] is ignored
                                                          with EV_BAD_COMMAND
0x0008           R_RING_PRODUCER    RO      0x00000000    none
0x0009           R_TIMESTAMP        RO      0x00000000    counts core cycles, wraps after 47.7 s
0x0010-0x0013    R_DESC_STAGE0-3    RW      0x00000000    staging only
0x0014           R_DESC_COMMIT      WO      reads 0       commits the staged descriptor, and for
                                                          an index below 256 sets the counted tag
                                                          and clears the region's counters
0x0015           R_INVALIDATE       WO      reads 0       invalidates the region's translations
0x0018           R_ECC_CORRECTED    RO      0x00000000    halves saturate at 0xFFFF
0x0019           R_ECC_DOUBLE       RO      0x00000000    halves saturate at 0xFFFF
0x001A           R_WALKS            RO      0x00000000    wraps
0x0020           R_PHY_CONTROL      RW      0x00001300    bit n set holds PHY n in reset, status
                                                          register 19 and MDIO address 0
0x0021           R_MDIO_COMMAND     RW      0x00000000    a write starts an MDIO frame and is
                                                          executed once the PHY's MDIO engine is
                                                          free, so it holds later commands for up
                                                          to one frame (29 µs)
0x0024 + n       R_MDIO_RESULT n    RO      0x00000000    last host frame finished on PHY n
0x0028 + n       R_PHY_INT_STATUS   RO      0x00000000    last status read after PHY_INT_N of
                 n                                        PHY n
0x0030-0x0034    R_SNAP_BYTES_LO    RO      0x00000000    the last snapshot, kept through a bridge
                 to R_SNAP_STAMP                          reset
0x0035           R_STALE_KEYS       RO      0x00000000    wraps, read through the counter block
0x0100 + 0x20 n  RP_* of port n     RO      0x00000000    offsets 0x00 to 0x0B, 32-bit counts that
                                                          wrap
0x010C + 0x20 n  RP_LOSS_STATE n    RW      0x00000000    losses of port n not yet acknowledged, a
                                                          write clears the cause bits written as
                                                          one and subtracts the written count
                                                          down to zero
0x0400 + 2 r     R_COUNT_READ r     RO      0x00000000    a read copies the counters of region r
                                                          into the holding registers and returns
                                                          bytes[31:0]
0x0401 + 2 r     R_COUNT_CLEAR r    RO      0x00000000    as R_COUNT_READ r, and clears both
                                                          counters of region r in the same access
===============  =================  ======  ============  ==========================================

An MDIO write frame sends the command's data to the register, and a read
frame returns the register's value in R_MDIO_RESULT of that PHY. A PHY
interrupt starts a read of the PHY's interrupt status register, whose number
is set in R_PHY_CONTROL, and its result goes to R_PHY_INT_STATUS, so a host
result is never overwritten by an interrupt read. The sequence field of each
result register grows by one for each frame it records, so the host can tell
a new result from the previous one. The absent bit is set when no PHY drove
the second turnaround bit of a read, and the data are then 0xFFFF. The busy
bit of R_MDIO_COMMAND refers to the PHY of the last command.

Every PHY has an MDIO line of its own, and the card addresses it with the
MDIO address in R_PHY_CONTROL (0 after reset), so each PHY's address straps
must match that value. A PHY leaves its power-up reset 10 ms after
configuration, and a core reset returns R_PHY_CONTROL to its reset value
without taking the PHYs through reset. A host command waits for the frame in
progress on its PHY, at most one frame, and goes ahead of an interrupt read
that falls due in the same cycle.

The receive-side port counters (offsets 0x00 to 0x06, 0x0A and 0x0B) count
from configuration and survive port and core resets. They are copied into
the core domain continuously, so a read never waits for a port's clock. While
a port's RX clock is stopped the copy keeps its last value, and after a core
reset it reads zero until the next copy, within 1 µs of the reset if the
port's clock runs. RP_COMPLETIONS, RP_LOSSES, RP_MISS_STALLS and
RP_LOSS_STATE are held in the core domain and cleared by a core reset.

RP_LOSS_STATE collects the losses of its port from the time each is counted
(specification, section 7.3). Bits [19:16] are the OR of their cause bits,
and bits [15:0] the sum of their counts, which stops at 0xFFFF. The cause
bits and counts are those that their EV_PORT_LOST events carry, and a loss
is in the register before its event is queued. A read sent after the host
has received an EV_PORT_LOST therefore includes that loss, unless the host
or a core reset has cleared it since. A host acknowledges the losses it has
seen by writing back the value it read. A loss counted between the read and
the write, or in the cycle of the write, keeps its count in the register and
every cause bit that the written value did not hold. A loss with no writes
aborted and only cause bits that were already set therefore leaves no trace
in the register, and only its EV_PORT_LOST reports it.

The region counters are described in the specification, section 6.8. A
snapshot of region r, taken by a read of R_COUNT_READ r or R_COUNT_CLEAR r,
holds exactly the bytes placed and the violations of the completions with
key index r and the counted tag whose sequence numbers are below
R_SNAP_SEQUENCE, counted from the last clear of the region by a commit, a
read-and-clear or a core reset. Completions and events share one sequence,
so the rule holds wherever the host reads the completions, from the stream
or from the ring. The snapshot's R_SNAP_STAMP holds the region index in bits
[7:0], the core reset number in bits [23:16], bit 24 set for a
read-and-clear and bit 31 set. The holding registers keep the snapshot until
the next read of 0x0400 to 0x05FF, and a core reset returns them to zero. A
read of R_STALE_KEYS counts the completions of regions 0 to 255 whose key
tag differed from the counted tag, since the last core reset. A write to
0x0030 to 0x0035 or 0x0400 to 0x05FF is a write to a read-only register, and
0x0036 to 0x003F are unmapped.

A read of an unmapped address returns zero. A read or write of an unmapped
address also raises EV_BAD_COMMAND with reason 2, and a write to a read-only
register is ignored and raises it with reason 3. A new limit or port enable
reaches the ports within 1 µs of its execution and applies to headers
parsed after that. A register read returns a value that the register held at
some cycle between the execution of the read and the sending of its answer.

6 Events
========

The card posts an event when one of the following occurs. The event layout
and the contents of its words are given in the specification, section 3.9.

================  ============================================================================
event             raised when
================  ============================================================================
EV_ECC_DOUBLE     a descriptor or cache entry read by a lookup or a sweep has a double-bit
                  error
EV_DESC_REFUSED   a commit names an extent past 2^30 or a root outside the pool, in place
                  of its acknowledgement
EV_PORT_LOST      a port is lost, before its aborted completions, with the cause bits and
                  the number of ST_ABORTED completions that follow it and precede the
                  port's next EV_PORT_UP
EV_PORT_UP        a port comes up, after the last aborted completion of its previous loss
EV_CORE_RESET     the core leaves reset, including at power-up, once per port
EV_BAD_COMMAND    a command has an unknown opcode, an unmapped or read-only register, a
                  drain of zero length or past the pool, a consumer index out of range, or
                  a word with byte enables other than 0xF
EV_BRIDGE_RESET   the bridge leaves a reset that began while the core was out of reset, once
                  every command taken before the reset has answered, with the number of host
                  commands executed and the reset number
================  ============================================================================

7 Requests that meet
====================

The outcome wherever two requests meet on one address or resource is given
below. Where the order is free, each outcome listed can occur.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - requests
     - outcome
   * - commit on region index i and a packet check on index i
     - Each piece uses the old or the new descriptor. A piece whose check
       preceded the table write and whose lookup meets the sweep is retried
       and checked again, so a packet can place its first pieces under the
       old descriptor and the rest under the new one. The acknowledgement
       follows the entry of the last word of every placement that used the
       old descriptor into the write path (section 3.5). The next packet of
       the same write is checked again.
   * - commit or invalidate on index i and a walk for index i
     - A walk in progress is void. Its result serves only the engine that
       asked and is not cached. A lookup for index i whose region check
       preceded the command is retried. Until the acknowledgement, an entry
       of index i that the sweep has not reached yet can still hit, which is
       allowed because every placement that used the old state finishes
       before the acknowledgement. After it, the cached translations of
       index i come from a walk that began after the command.
   * - page-table write and a walk reading the same entry
     - A walk whose read enters the channel after the write reads the new
       entry, and an earlier one reads the old entry. Cached translations
       change only through an invalidate, which is applied after the write is
       retired.
   * - drain read and a placement write to the same bytes
     - When the write's completion was sent before the drain command
       arrived, the drain returns the new bytes. Otherwise the order is free,
       and each 8-byte aligned word returns its content from before or after
       each packet that writes into it, so a word that two packets of one
       write share can show the first packet's bytes alone.
   * - two ports writing the same bytes
     - The order between ports is free, and each byte keeps the value of the
       write that reached the SDRAM last. The writes of one port reach the
       SDRAM in that port's PSN order.
   * - ring write and a drain of the same record
     - A drain issued after reading R_RING_PRODUCER returns all records
       below the value read. Records above it may be old or new.
   * - completion records and a full ring or a host that stops reading
     - Posting stalls. The engines continue until each has ten completed
       writes waiting, counting those in the host unit's completion stage
       and queue register, then each places the packet it holds and closes
       no further write, and the ports answer with RNR. Each
       port admits no first packet while it has 32 writes whose completions
       are not yet posted. No record is dropped or overwritten.
   * - R_RING_CONSUMER write and earlier commands
     - The write takes effect at once, even when earlier commands wait, so
       a full ring is always freed.
   * - two commits or invalidates
     - They take effect in command order. The second waits for the sweep of
       the first, and commands behind it wait too.
   * - commit or invalidate and a port loss while it waits
     - A port lost before it answers does so once every write it aborted has
       had both fences acknowledged. The acknowledgement follows that port's
       EV_PORT_LOST and every ST_ABORTED completion of the loss (section
       3.5). While records cannot be posted, the acknowledgement and later
       commands wait.
   * - SYNC packet that closes a write, and a port loss
     - The ST_ABORTED completion of the closed write is posted either before
       EV_PORT_LOST, and then not counted in it, or after it and counted.
       The count always equals the ST_ABORTED completions between the event
       and the port's next EV_PORT_UP.
   * - port loss and a full event queue
     - The lost port stays down and its ST_ABORTED completions wait until
       its EV_PORT_LOST is queued. A loss that follows a port's coming up
       before its EV_PORT_UP is queued is reported after that EV_PORT_UP.
       Every loss gets one EV_PORT_LOST with its own cause bits and count,
       and RP_LOSS_STATE holds it from the time it is counted.
   * - RP_LOSS_STATE write and a loss
     - A loss counted in the cycle of the write is added after the written
       bits are cleared, so it stays in the register.
   * - staging register writes and a commit
     - The commit uses the staging values written before it in command
       order.
   * - port disable and frames in flight
     - Frames whose header is parsed after the disable reaches the port are
       dropped without an answer. Admitted frames are placed and completed.
       The port's other open writes stay open until a SYNC packet, accepted
       after the port is enabled again, closes them with ST_ABORTED.
   * - MDIO command write and a PHY interrupt on the same PHY
     - The frame in progress finishes first. A command and an interrupt read
       falling due in the same cycle are served command first. Each result
       goes to its own register.
   * - R_PHY_CONTROL write and an MDIO frame in progress
     - The frame continues on the wire. A PHY held in reset does not answer,
       so a read finished meanwhile has its absent bit set.
   * - port counter read and a reset of the port or the core
     - The read returns a copy that the register held at some cycle between
       the execution of the read and the sending of its answer, as for every
       register.
   * - limit change and frames in flight
     - Frames whose header is parsed after the new value reaches the port
       are judged by it.
   * - frame header and the first lookup of a waiting frame
     - The order is free. The waiting frame's first page is counted as a
       page ahead until the answer of that lookup reaches the port, a few
       cycles after it, so the frame behind can be admitted or answered
       with RNR (specification, section 6.1).
   * - snapshot of region r (a read of R_COUNT_READ r or R_COUNT_CLEAR r)
       and a completion of region r in the same cycle
     - The order is free. The snapshot includes the completion exactly
       when its sequence number is below R_SNAP_SEQUENCE. Otherwise the
       completion is counted after the snapshot, and after the clear of a
       read-and-clear, so a run of read-and-clears loses and repeats no
       count.
   * - R_STALE_KEYS read and a completion with a stale key in the same
       cycle
     - The order is free. The completion is in the count that the read
       returns or in that of the next read.
   * - commit on an index r below 256 and a completion of region r
     - The record stream gives the order, because no completion starts in
       the cycle in which the commit takes effect. A completion ahead of
       the acknowledgement is counted under the old tag and then cleared.
       One behind it is counted under the new tag, or as a stale key when
       its tag differs.
   * - core reset and completions of regions 0 to 255
     - Every counter and counted tag is cleared. The completions ahead of
       the four EV_CORE_RESET events were counted before the reset, and
       their counts are lost. A snapshot command read before the reset is
       discarded with the other commands, and one read after it waits
       until the counter block has cleared its rows.
   * - bridge reset and a snapshot command
     - A snapshot command executed before the reset leaves its snapshot
       in the holding registers even when the reset loses its answer, and
       the count of EV_BRIDGE_RESET tells whether it was executed (section
       3.6). One not yet executed is discarded.

8 Resets
========

The card holds to one rule at each reset: no interface accepts a transfer
while the logic behind it is in reset. What is seen at the pins while one
domain is held, and in the first cycle after its release, is given below.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - domain
     - Ethernet ports
     - bridge
     - after release
   * - rx_clk[n]
     - Port n sends no answer to its frames. EV_PORT_LOST and its aborted
       completions are posted, and the domain is not released before they
       are. Other ports are not affected.
     - Commands and records continue.
     - Port n accepts only a SYNC packet and drops other data packets
       without an answer. A frame on the wire when the domain leaves reset
       is dropped and counted in RP_FCS_ERRORS.
   * - tx_clk
     - No frame is sent, and the answers requested meanwhile are
       discarded. Frames are still admitted and counted.
     - Commands and records continue.
     - Each port that has admitted a packet since its last receive reset
       sends once an ACK of its last admitted PSN, or the NAK of an open
       gap, ahead of any later answer.
   * - core_clk
     - All ports drop their frames without an answer.
     - The card reads no command. The bridge begins no record or drain
       stripe once the reset reaches it, a core cycle and a bridge cycle
       after the assertion, and finishes the one it has begun, whose first
       word can reach the pins later because the bridge holds up to eight
       words for the pins. Commands not yet read stay in the bridge chip,
       and commands already read are discarded. The rest of a command whose
       first words were read before the assertion is read and dropped after
       the release, so the next command is framed correctly.
     - Commands are read at once, and a commit or invalidate waits until the
       tables are cleared (91 µs). Records posted before the reset come
       first, then four EV_CORE_RESET events. The registers hold their reset
       values, and the ports accept only SYNC packets.
   * - sdram_clk
     - Ports answer with RNR once their limits are reached.
     - Host commands stop at the first drain, barrier, commit or
       invalidate, or at a page-table write that finds no room toward its
       channel. The first page-table write of a hold is taken. Drain data
       stop at a stripe boundary.
     - Waiting commands, drains and completions resume. No answer is lost or
       repeated.
   * - bridge_clk
     - Frames are admitted and placed. Completions go to the ring only.
     - The card drives no bus cycle. Commands not yet executed, answers
       not yet sent and every drain taken before the reset are lost.
     - The first words sent are 128 markers and a filler with the reset
       number, and the words read are discarded up to three sync commands
       with that number. EV_BRIDGE_RESET follows. The host recovers as given
       in section 3.6.

9 Bring-up and programming
==========================

The card configures its clocks and its SDRAM by itself. The host opens the
command stream, sets up the completion ring, registers its regions and
enables the ports, and it can do the first three while the links are still
down. Commands are executed in the order sent (section 3.2), so the host
need not wait between steps unless a table names a condition.

9.1 Power-up and opening the card
---------------------------------

The board reset holds every PLL and every clock domain in reset. Each domain
leaves reset three edges of its clock after its PLL locks (clock and reset
plan, section 4). No register reports PLL lock. The host sees the bridge
domain leave reset as the marker run and the core domain as the four
EV_CORE_RESET events. A missing ft_clk holds only the bridge domain. PLL UL
and PLL LL have no indication of their own (section 9.2). The host opens
the card in the steps of the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - step
     - command or register
     - wait for
   * - 1
     - none
     - A run of 128 markers (0xF35AC3A5) and a filler (0xE00000nn), which the
       card sends after every bridge reset (specification, section 3.9).
   * - 2
     - Three sync commands (0x06A5C3nn) with the number nn from the filler.
       The card discards every word before them (specification, section
       3.8). The host numbers its later commands from zero for
       EV_BRIDGE_RESET (section 3.6).
     - No answer.
   * - 3
     - none
     - Four EV_CORE_RESET events with sources 0 to 3 and sequence numbers
       0 to 3. With the ring disabled they wait until the bridge is out of
       reset, so they follow the marker run.
   * - 4
     - Register reads of R_ID (0x0000) and R_VERSION (0x0001).
     - Read data 0x41544252 and 0x00010003 (release 1.3).
   * - 5
     - Register read of R_STATUS (0x0003).
     - Bits [3:0] give the ports that are up. They stay clear until the
       PHYs leave reset and their links come up (section 9.5).

A host can open the card only at a marker run. A host that finds the card
running without one cannot find a record boundary in the words left in the
bridge chip, nor frame its first command behind a command left half sent,
and the card has no reset that the host can request, so the board must be
reset first.

The region table and the translation cache are cleared after the core
leaves reset, and a commit or invalidate waits until they are (91 µs,
section 8). No drain stripe is read for 182 µs after the core or the bridge
leaves reset (specification, section 7.4), and a drain sent meanwhile waits.

9.2 SDRAM initialisation
------------------------

Each channel initialises its parts without a host command. It holds CKE
high with NOP commands for 200 µs (26,667 cycles of 7.5 ns), then issues
PRECHARGE ALL, eight AUTO REFRESH commands and LOAD MODE REGISTER (section
4). With tRP of 3 cycles, tRFC of 9 cycles and tMRD of 2 cycles
(specification, section 8.2), the commands from PRECHARGE ALL to the end
of tMRD take 78 cycles (0.59 µs). After configuration the sequence
therefore ends about 200.6 µs after the SDRAM domain leaves reset.

The NOP wait is needed only once. After a board reset or an SDRAM reset
the channel issues PRECHARGE ALL about 11 cycles after leaving reset, and
the sequence ends about 0.67 µs after it. The wait is left out because a
bank that the reset left open must be closed within tRAS max.

No register reports the end of initialisation, and the documents do not say
how a command that needs memory behaves while it runs. A commit is
acknowledged only after every earlier page-table write has been retired
(specification, section 6.6, step 1), so the first acknowledgement of
section 9.4 also shows that both channels are running.

9.3 Completion ring
-------------------

The ring takes 512 pages (2 MB) of the pool from a first page p, which must
not exceed 32,256. The host keeps these pages out of every region and every
page table, because the pool has no reserved area (specification,
section 4). The ring is enabled before the ports, because the recovery
after a bridge reset reads lost completions from it (section 3.6), and
because with the ring disabled posting stalls for as long as the bridge is
held in reset. The ring is set up and served in the steps of the following
table.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - step
     - command or register
     - wait for
   * - 1
     - Register write of R_RING_BASE (0x0006) with bit 31 set and p in
       bits [14:0].
     - No answer. Every completion and event posted after it is also
       written to p x 4,096 + 32 x (sequence mod 65,536).
   * - 2
     - Register read of R_RING_PRODUCER (0x0008), then a drain of the ring
       slots below the value read.
     - Drain data records. They hold every record below the value read
       (section 3.4).
   * - 3
     - Register write of R_RING_CONSUMER (0x0007) with the sequence number
       of the oldest record not yet consumed.
     - No answer. The write takes effect at once, ahead of waiting
       commands. A value outside [producer - 65,536, producer] is ignored
       and raises EV_BAD_COMMAND with reason 5.

Steps 2 and 3 repeat for as long as the card runs. A host that reads
records from the bridge can skip step 2, but it must still return the
consumer index, because posting stalls while R_RING_PRODUCER -
R_RING_CONSUMER equals 65,536.

9.4 Page tables and regions
---------------------------

The documents define no content of the pool after power-up. The host
therefore writes every directory and leaf entry that the extent of a region
reaches, with the valid bit clear for each page that it does not map, before
the region is committed. The entry format and addresses are given in the
specification, section 3.5. A region is registered in the steps of the
following table.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - step
     - command or register
     - wait for
   * - 1
     - Page-table writes (0x03) of the leaf entries at {directory PPN,
       rpn[8:0], 3'b000} and of the directory entries at {root, rpn[17:9],
       3'b000}.
     - No answer.
   * - 2
     - Register writes of R_DESC_STAGE0 to R_DESC_STAGE3 (0x0010 to 0x0013)
       with base[31:0], base[63:32], the length, and {valid, writable, tag,
       root}.
     - No answer.
   * - 3
     - Register write of R_DESC_COMMIT (0x0014) with the acknowledgement
       tag in bits [31:16] and the region index in bits [11:0].
     - An acknowledgement record with opcode 0x01 and the tag, on an idle
       card 91.1 µs later plus the host fence, and amid traffic up to the
       latency bound later still (specification, section 8.6). A
       refused descriptor gives EV_DESC_REFUSED with the tag in w2 and the
       reason in w3 instead. Later commands wait, apart from writes to
       R_RING_CONSUMER.
   * - 4
     - The sender is given the key {region index, tag} and the region's base
       and length.
     - none

A region is revoked by a commit with valid clear, and the host must not
reuse its pages before the acknowledgement (specification, section 7.2). A
host that changes or clears a valid page-table entry writes it and then
writes R_INVALIDATE (0x0015) in the format of R_DESC_COMMIT, and waits for
its acknowledgement. Page-table writes made while the ports carry traffic
can hold walks beyond the walk time of the specification, section 8.3.

9.5 PHYs and ports
------------------

Each PHY leaves its power-up reset 10 ms after configuration (section 5).
The register numbers of the interrupt mask and of any PHY setting depend on
the PHY part, which the documents do not name, so step 2 of the following
table gives no numbers.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - step
     - command or register
     - wait for
   * - 1
     - Register write of R_PHY_CONTROL (0x0020) with the MDIO address in
       [20:16], the PHY's interrupt status register in [12:8] and the reset
       requests [3:0] clear. The reset value 0x00001300 (status register
       19, MDIO address 0) needs no write.
     - No answer.
   * - 2
     - MDIO writes through R_MDIO_COMMAND (0x0021) that set each PHY's
       interrupt mask to link changes (section 2.5), and any other PHY
       setting.
     - R_MDIO_RESULT n (0x0024 + n) with a new result sequence. A frame
       takes up to 29 µs. A read result with the absent bit set means that
       the PHY is still in reset or did not answer.
   * - 3
     - Register writes of R_BACKLOG_LIMIT (0x0004) and R_WALK_LIMIT
       (0x0005), only where the defaults of 2,304 bytes and 2 pages are not
       wanted (specification, section 8.4).
     - The new values reach the ports within 1 µs.
   * - 4
     - Register write of R_CONTROL (0x0002) with bit n set for each port
       to enable.
     - The enable reaches the ports within 1 µs.
   * - 5
     - none
     - R_STATUS bit n set and EV_PORT_UP from port n, which can precede
       step 4 (section 2.5). The port then waits for the sender's SYNC
       packet, which starts the stream (section 2.3).

9.6 Completions, drains and events
----------------------------------

A completion record is sent only once every byte of its write is in the
SDRAM array (section 3.3). The host finds the pages from the completion's
key, VA and bytes placed through its own page table, and reads them in the
steps of the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - step
     - command or register
     - wait for
   * - 1
     - Drain (0x04) with PA[26:3] in w0 and the length in bytes in w1.
     - Drain data records in address order, each within one 256-byte
       stripe. They can follow the answers of later commands. A zero length
       or a range past the pool raises EV_BAD_COMMAND with reason 4.
   * - 2
     - Barrier (0x05) with a tag, where the host needs the drain ahead of
       later answers.
     - An acknowledgement record with opcode 0x05 and the tag.

The card holds four drains at a time, and a fifth waits in the command
stream (specification, section 6.6). A stripe that a drain covers only in
part is still read whole, so it takes the time and the drain share of a full
stripe. The host answers each event as listed in the following table.

================  ==========================================================================
event             host action
================  ==========================================================================
EV_ECC_DOUBLE     From source 4, commit the region of the entry index again, because the
                  descriptor fails its lookups until then (specification, section 6.7). From
                  source 5 nothing, because the cache entry is already invalidated.
EV_DESC_REFUSED   Correct the descriptor and commit it again. No acknowledgement follows.
EV_PORT_LOST      Section 9.7.
EV_PORT_UP        None. The port waits for a SYNC packet.
EV_CORE_RESET     Section 9.8.
EV_BAD_COMMAND    Correct the command named in w2. It had no other effect.
EV_BRIDGE_RESET   Section 3.6.
================  ==========================================================================

9.7 Port loss and recovery
--------------------------

A lost port is reported and recovers without host action. The host's part
is to take note of the aborted writes and to clear RP_LOSS_STATE, which it
can also poll in place of the events. A loss runs through the steps of the
following table.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - step
     - command or register
     - wait for
   * - 1
     - none
     - EV_PORT_LOST from port n with the cause bits in its info field and
       the number of aborted writes in w2. R_STATUS bit n is clear.
   * - 2
     - none
     - That number of ST_ABORTED completions of port n, each with the bytes
       placed. The last one arrives within 52.4 µs of the first indication
       at the pins, while the ring has room (specification, section 8.5).
   * - 3
     - Register read of RP_LOSS_STATE n (0x010C + 0x20 n), then a write of
       the value read.
     - No answer. A loss counted between the read and the write stays in
       the register (section 5).
   * - 4
     - With cause bit 3, a register read of R_PHY_INT_STATUS n
       (0x0028 + n). A PHY taken through reset by R_PHY_CONTROL bit n gets
       its interrupt mask again, as in step 2 of section 9.5.
     - The read data, which hold the PHY status read after PHY_INT_N.
   * - 5
     - none
     - EV_PORT_UP from port n and R_STATUS bit n set, once its clock and
       link return. The sender restarts with a SYNC packet.

A write that completed before EV_PORT_LOST, and whose ACK the loss cut off,
is sent again by its sender after EV_PORT_UP and completes a second time.

9.8 Resets
----------

The host can request no reset of a clock domain. The board reset, a PLL
out of lock and a port loss are the causes (clock and reset plan,
section 4). Only the PHYs can be reset by the host, through R_PHY_CONTROL.
What each domain's reset does at the pins is given in section 8, and the
recovery of the host stream in section 3.6. The host's steps after each are
listed in the following table.

==============  =================================  ==============================================
domain          seen by the host                   host steps
==============  =================================  ==============================================
rx_clk[n]       EV_PORT_LOST                       Section 9.7.
tx_clk          nothing                            None.
sdram_clk       nothing                            None. Refresh stops while sdram_clk is held,
                                                   and no record reports the reset, so a long
                                                   hold can lose pool data unseen.
core_clk        four EV_CORE_RESET events, with    The core procedure of section 3.6, which
                sequence numbers again from zero   sets the card up again by sections 9.3 to
                                                   9.5. The page tables stay in the pool and
                                                   the PHYs keep their settings (section 5),
                                                   so the page-table writes and the MDIO
                                                   frames are not repeated. Drains whose
                                                   records are missing are sent again.
bridge_clk      the marker run and its filler      The bridge procedure of section 3.6.
==============  =================================  ==============================================

9.9 Region counters
-------------------

Each registration of an index below 256 starts with zero counters and the
tag of its commit (section 9.4). The host reads a region in the steps of the
following table. The commands can be sent back to back, because the holding
registers change only at the next snapshot command.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - step
     - command or register
     - wait for
   * - 1
     - Register read of R_COUNT_CLEAR r (0x0401 + 2 r), or of
       R_COUNT_READ r (0x0400 + 2 r) to leave the counters running.
     - Read data with bytes[31:0] of the snapshot.
   * - 2
     - Register reads of R_SNAP_BYTES_HI (0x0031), R_SNAP_VIOLATIONS
       (0x0032), R_SNAP_SEQUENCE (0x0033) and R_SNAP_STAMP (0x0034).
     - Read data. R_SNAP_STAMP names region r, has bit 24 set after a
       read-and-clear and holds the core reset number in bits [23:16].
   * - 3
     - Register read of R_STALE_KEYS (0x0035), where the host follows
       completions of keys that are no longer registered.
     - Read data.

A host that reads with read-and-clear adds each snapshot to its totals, and
one that leaves the counters running takes differences as given in section
3.6, which also limits the snapshot commands behind a read-and-clear. Every
region in use and R_STALE_KEYS must be read at least once per 850 s
(specification, section 8.8). A host that reuses an index gives the new
registration another tag, so that the late completions of the old one go to
R_STALE_KEYS. A revoke clears the counters, so the host reads them before
it.
