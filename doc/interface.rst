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
tag therefore fail as well.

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
sequence and ends when the expected PSN is admitted. An ACK is sent after
eight admitted frames, or 10 µs after the first frame that has not been
acknowledged, whichever comes first. It carries the last admitted PSN and
covers all frames up to it. The admission rules are given in the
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
in the specification, section 7.3. R_STATUS bit n is clear while port n is
not up. When its clock and link return, the port posts EV_PORT_UP and waits
for a SYNC packet.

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
low and TXE_N is low, and drives BE to 0xF with each word. The bus changes
direction only between whole commands and whole records. When both
directions have words waiting, each keeps the bus for at most 66 words.
SIWU_N is held high.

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
bad command        EV_BAD_COMMAND, and the command has no other effect
=================  ====================================================================

Commands are executed in the order received, except writes to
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
holds the sequence number of the next record, and a drain of the ring issued
after reading it returns all records below it. The host writes the sequence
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
in its original order. The outcomes do not hold for a port
that is lost while the command waits. The acknowledgement does not wait for
such a port, and words of its placements under the old state can enter the
write path after the acknowledgement, behind words of a new region. A host
that reuses or drains the pages of a region after such a loss must first
receive the completions of that port's writes under the old key, each of
which follows the write's last byte into the SDRAM array.

4 SDRAM channels
================

Each channel drives two 256 Mb x16 parts as one 32-bit device at 133.33 MHz.
After BOARD_RESET_N the controller holds CKE high with NOP commands for
100 µs, then issues PRECHARGE ALL, eight AUTO REFRESH commands and LOAD MODE
REGISTER with 0x0030 (burst length 1, sequential, CAS latency 3, write
bursts as programmed). It issues one AUTO REFRESH every 7.8125 µs after a PRECHARGE ALL.
Reads and writes use single-bank PRECHARGE without auto precharge. DQM masks
the bytes of a partial write and is low for reads. The SDRAM timing figures
assumed are listed in the specification, section 8.2.

5 Registers
===========

Registers are read and written by bridge commands at 16-bit word addresses.
Their bit fields are given in the specification, section 5. Access, reset
value and the effect of an access are listed below.

===============  ================  ======  ============  ==========================================
address          name              access  reset         effect
===============  ================  ======  ============  ==========================================
0x0000           R_ID              RO      0x41544252    none
0x0001           R_VERSION         RO      0x00000001    none
0x0002           R_CONTROL         RW      0x00000000    a disabled port drops every frame
                                                         without an answer and, once enabled
                                                         again, accepts only a SYNC packet
0x0003           R_STATUS          RO      0x00000000    live port state
0x0004           R_BACKLOG_LIMIT   RW      0x00000900    2,304 bytes, values above 16,384 act as
                                                         16,384, zero refuses all frames
0x0005           R_WALK_LIMIT      RW      0x00000002    zero refuses all frames
0x0006           R_RING_BASE       RW      0x00000000    bit 31 enables the ring copy and the
                                                         ring-full stall
0x0007           R_RING_CONSUMER   RW      0x00000000    bypasses command order, a value outside
                                                         [producer - 65,536, producer] is ignored
                                                         with EV_BAD_COMMAND
0x0008           R_RING_PRODUCER   RO      0x00000000    none
0x0009           R_TIMESTAMP       RO      0x00000000    counts core cycles, wraps after 47.7 s
0x0010-0x0013    R_DESC_STAGE0-3   RW      0x00000000    staging only
0x0014           R_DESC_COMMIT     WO      reads 0       commits the staged descriptor
0x0015           R_INVALIDATE      WO      reads 0       invalidates the region's translations
0x0018           R_ECC_CORRECTED   RO      0x00000000    halves saturate at 0xFFFF
0x0019           R_ECC_DOUBLE      RO      0x00000000    halves saturate at 0xFFFF
0x001A           R_WALKS           RO      0x00000000    wraps
0x0020           R_PHY_CONTROL     RW      0x00001300    bit n set holds PHY n in reset, status
                                                         register 19 and MDIO address 0
0x0021           R_MDIO_COMMAND    RW      0x00000000    a write starts an MDIO frame and is
                                                         executed once the PHY's MDIO engine is
                                                         free, so it holds later commands for up
                                                         to one frame (29 µs)
0x0024 + n       R_MDIO_RESULT n   RO      0x00000000    last host frame finished on PHY n
0x0028 + n       R_PHY_INT_STATUS  RO      0x00000000    last status read after PHY_INT_N of
                 n                                       PHY n
0x0100 + 0x20 n  RP_* of port n    RO      0x00000000    offsets 0x00 to 0x0B, 32-bit counts that
                                                         wrap
===============  ================  ======  ============  ==========================================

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
port's clock runs. RP_COMPLETIONS, RP_LOSSES and RP_MISS_STALLS are held in
the core domain and cleared by a core reset.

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
                  the number of ST_ABORTED completions that follow
EV_PORT_UP        a lost port's clock and link return, after its last aborted completion
EV_CORE_RESET     the core leaves reset, including at power-up, once per port
EV_BAD_COMMAND    a command has an unknown opcode, an unmapped or read-only register, a
                  drain of zero length or past the pool, a consumer index out of range, or
                  a word with byte enables other than 0xF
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
     - The packet uses the old or the new descriptor, never a mix. Its
       lookup either precedes the table write of the commit or follows it.
       The acknowledgement follows the entry of the last word of every
       placement that used the old descriptor into the write path (section
       3.5). The next packet of the same write is checked again.
   * - commit or invalidate on index i and a walk for index i
     - A walk in progress is void. Its result serves only the engine that
       asked and is not cached. Until the acknowledgement, a lookup for index
       i that misses fills nothing, and an entry of index i that the sweep
       has not reached yet can still hit, which is allowed because every
       placement that used the old state finishes before the
       acknowledgement. After it, the cached translations of index i come
       from a walk that began after the command.
   * - page-table write and a walk reading the same entry
     - A walk whose read enters the channel after the write reads the new
       entry, and an earlier one reads the old entry. Cached translations
       change only through an invalidate, which is applied after the write is
       retired.
   * - drain read and a placement write to the same bytes
     - When the write's completion was sent before the drain command
       arrived, the drain returns the new bytes. Otherwise the order is free,
       and each 8-byte aligned word returns its old or its new content.
   * - two ports writing the same bytes
     - The order between ports is free, and each byte keeps the value of the
       write that reached the SDRAM last. The writes of one port reach the
       SDRAM in that port's PSN order.
   * - ring write and a drain of the same record
     - A drain issued after reading R_RING_PRODUCER returns all records
       below the value read. Records above it may be old or new.
   * - completion records and a full ring or a host that stops reading
     - Posting stalls. The engines continue until each has ten completed
       writes waiting, then stop, and the ports answer with RNR. No record is
       dropped or overwritten.
   * - R_RING_CONSUMER write and earlier commands
     - The write takes effect at once, even when earlier commands wait, so
       a full ring is always freed.
   * - two commits or invalidates
     - They take effect in command order. The second waits for the sweep of
       the first, and commands behind it wait too.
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
       completions are posted. Other ports are not affected.
     - Commands and records continue.
     - Port n accepts only a SYNC packet and drops other data packets
       without an answer.
   * - tx_clk
     - No frame is sent. Frames are still admitted and counted.
     - Commands and records continue.
     - Each port sends an ACK of its last admitted PSN, or the NAK of an
       open gap.
   * - core_clk
     - All ports drop their frames without an answer.
     - The card reads no command and sends no record after the one in
       progress. Commands not yet read stay in the bridge chip, and commands
       already read are discarded.
     - The first command is read once the tables are cleared (91 µs). Four
       EV_CORE_RESET events come first, the registers hold their reset
       values, and the ports accept only SYNC packets.
   * - sdram_clk
     - Ports answer with RNR once their limits are reached.
     - Commands execute until one needs memory, then wait. Drain data stop.
     - Waiting commands, drains and completions resume. No answer is lost or
       repeated.
   * - bridge_clk
     - Frames are admitted and placed. Completions go to the ring only.
     - The card drives no bus cycle. Commands not yet executed, answers
       not yet sent and the drain in progress are lost. The first record
       after the release is whole.
     - The first command is accepted. The host recovers missed records from
       the ring and repeats unanswered commands, all of which can be
       repeated safely.
