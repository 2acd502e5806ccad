##########################
Receive card specification
##########################

1 Design
========

The card terminates four gigabit Ethernet ports and places the payload of
remote writes into registered regions of a 128 MB SDRAM pool. The writes use
the card's transport over UDP. Each port has an RGMII MAC, a transport
receiver, a receive buffer and a placement engine. The four placement engines
share one region table, one translation cache with its page-table walker, one
64-bit write path and two 32-bit SDR SDRAM channels. A host reaches the card
through a USB bridge in 245 synchronous FIFO mode, which carries register
accesses, page-table writes, drain reads of the pool and the completion and
event records.

A write is sent as one or more packets. The MAC checks the FCS and the IPv4
and UDP headers, and the transport receiver checks the packet sequence number
(PSN) and the admission limits. An admitted frame is committed to the port's
receive buffer and acknowledged to the sender. In the core clock domain the
placement engine looks up the region descriptor named by the packet's key and
checks the key tag, the write permission and the bounds. It then splits the
payload at 4 KB virtual page boundaries, translates each piece through the
cache, rotates the bytes to their physical alignment and writes them as
masked 64-bit words. When all bytes of the write are in the SDRAM array, a
completion record is sent to the host and copied to a completion ring in the
pool.

The host registers a region by writing its descriptor through staging
registers, and writes the region's two-level page table into pool pages that
it sets aside for the purpose. Host commands are executed in the order in
which they arrive. The device is the LFE5U-85F, speed grade 8, in the
CABGA554 package. The unit list and its resources are given in section 8.7.

2 Clocks, pins and crossings
============================

2.1 Clocks
----------

The card runs in the clock domains listed below. The domains are mutually
asynchronous.

============  ==================  =====================  =============================================
clock         frequency           source                 logic
============  ==================  =====================  =============================================
ref_clk       25 MHz              oscillator             PLL references
tx_clk        125 MHz             PLL UL                 four transmitters, TXC forwarding
rx_clk[n]     125 MHz, 100 ppm    PHY RXC of port n      MAC receiver, transport receiver, buffer write
core_clk      90 MHz              PLL UR                 placement, region table, cache, walker,
                                                         host unit, completions, link supervision
sdram_clk     133.33 MHz          PLL LL, 25 x 16 / 3    both SDRAM controllers
bridge_clk    100 MHz             bridge CLK, PLL LR     bridge bus, framing, record and drain FIFOs
============  ==================  =====================  =============================================

No VCO frequency between 400 and 800 MHz is a common multiple of any two of
125, 90 and 133.33 MHz, so each needs a separate PLL and all four PLLs are
used.

2.2 Pins
--------

The CABGA554 bonds 259 I/O. Their distribution over the die edges, read from
the Trellis database of the part, is shown below.

========  ===============  =====  ===========================================
side      banks (I/O)      I/O    interfaces
========  ===============  =====  ===========================================
top       0 (32), 1 (40)   72     four RGMII ports, PHY management, 2 clock
                                  references (63 pins, 2.5 V)
left      7 (32), 6 (48)   80     SDRAM channel A, 1 clock reference, upper
                                  bridge data (76 pins, 3.3 V)
right     2 (32), 3 (48)   80     SDRAM channel B, bridge clock, lower bridge
                                  data (74 pins, 3.3 V)
bottom    8 (13), 4 (14)   27     bank 4 only, bridge strobes and control,
                                  board reset (13 pins, 3.3 V)
========  ===============  =====  ===========================================

The requirements give the bridge the last side alone, which the package
figures do not allow. The bridge needs 47 pins (32 data, 4 byte enables, the clock, five
FIFO strobes and flags, and five reset, wake and GPIO pins), and the board
reset adds one. The bottom edge bonds only 27 I/O, and 13 of them are bank 8,
which holds the configuration interface, so it offers 14 of the 48 pins
needed. The package figure, being external, is kept. The bridge takes bank 4 and the free
lower ends of banks 6 and 3, which run at 3.3 V for the SDRAM channels
anyway. The card uses 63 + 76 + 74 + 13 = 226 of the 259 I/O, which
agrees with the requirements' estimate of about 220. Ball assignments are
given in the pin and bank plan.

2.3 Clock crossings
-------------------

Each crossing uses one of three structures: a dual-clock FIFO with
Gray-coded pointers, a request and acknowledge handshake with the data held
stable, or a two-flop synchronizer on a level or toggle. The crossings are
listed below.

===========  ===========  ======================================  ==========================================
from         to           content                                 structure
===========  ===========  ======================================  ==========================================
rx_clk[n]    core_clk     frame payload                           receive buffer EBR, read only behind a
                                                                  committed descriptor
rx_clk[n]    core_clk     frame descriptors, which commit frames  LUT-RAM FIFO, 64 entries
core_clk     rx_clk[n]    freed buffer words, frames done, first  Gray counters, one step per core cycle
                          pages resolved, writes closed
core_clk     rx_clk[n]    port enable, backlog and walk limits    level and handshake
rx_clk[n]    tx_clk       ACK, NAK and RNR requests               LUT-RAM FIFO
rx_clk[n]    core_clk     clock activity, in-band status,         toggle, level, snapshot handshake
                          counters
rx_clk[n]    core_clk     first packets in the descriptor FIFO    Gray counter, one step per rx_clk cycle
core_clk     sdram_clk    main queue and priority lane commands   FIFO per queue and channel, entries freed
                                                                  on retirement
sdram_clk    core_clk     walker read data, fence                 FIFO per channel
                          acknowledgements
sdram_clk    bridge_clk   drain data                              EBR FIFO per channel
bridge_clk   core_clk     host commands in order                  FIFO, read data returned as records
bridge_clk   core_clk     ring consumer index                     handshake, outside the command FIFO
bridge_clk   core_clk     bridge reset number                     level, changes only while the bridge is
                                                                  held
bridge_clk   core_clk     core reset number                       level, changes only while the core is
                                                                  held
core_clk     bridge_clk   completion, event, read-data and        EBR FIFO
                          acknowledgement records
===========  ===========  ======================================  ==========================================

A Gray-coded pointer moves by at most one step per source cycle. A frame is
therefore committed as one descriptor, and freed space returns one word per
cycle. While both clocks run and neither side is in reset, the core copy of the
port counters trails the counters by at most one handshake round trip and its
register, 9 core_clk and 4 rx_clk cycles (132 ns) with one cycle of
resolution in each synchronizer.

3 Formats
=========

Multi-byte fields on the wire are big endian, and receive buffer words keep
the wire order, with the byte at the lowest address in bits [31:24]. The pool
is little endian. In a 64-bit pool word the byte at the lowest address is in
bits [7:0] and is written under mask bit 0, and bits [31:0] are held in the
even 32-bit column. Page-table entries, drain data words and completion ring
records follow the pool order. A page-table write carries bits [31:0] of the
entry in its first data word.

3.1 Transport header
--------------------

The transport header follows the UDP header (destination port 0xAB00) and is
32 bytes long. Its fields are given in the following table.

========  ===============  ==========================================================
bytes     field            contents
========  ===============  ==========================================================
0         opcode           0x01 ONLY, 0x02 FIRST, 0x03 MIDDLE, 0x04 LAST, 0x11 ACK,
                           0x12 NAK, 0x13 RNR
1         flags            bit 7 SYNC, bits 6 to 0 zero
2-3       write id         echoed in the completion record
4         reserved         zero
5-7       PSN              24-bit packet sequence number
8         reserved         zero
9-11      key              key[23:12] region index, key[11:0] key tag
12-19     VA               virtual address of this packet's first payload byte
20-23     total length     length of the whole write in bytes
24-25     payload length   payload bytes in this packet, 1 to 1,440
26-31     reserved         zero
========  ===============  ==========================================================

Reserved bits are sent as zero and ignored on receipt. All packets of a write
carry the same write id, key and total length. An ONLY packet carries the
whole write, and a write of several packets is sent as FIRST, MIDDLE packets
and LAST in consecutive PSNs. The largest data frame is 1,518 bytes, which
holds 1,440 payload bytes after 74 bytes of Ethernet, IPv4, UDP and transport
headers and before the 4-byte FCS. A packet of 1,440 bytes or less crosses at
most one 4 KB page boundary.

3.2 Answer frames
-----------------

The card answers with ACK, NAK and RNR frames on the port that received the
data. Each is a 78-byte frame made of the Ethernet, IPv4 and UDP headers,
a transport header and the FCS, with no payload. The transport header fields
are used as follows.

=======  ======================================  ==========================
opcode   PSN field                               flags
=======  ======================================  ==========================
ACK      last accepted PSN, cumulative           zero
NAK      expected PSN                            zero
RNR      PSN of the frame that was not admitted  zero
=======  ======================================  ==========================

All other header fields of an answer frame are zero. A port that waits for a
SYNC packet sends no answer, so the sender recovers by its retransmit timer
and restarts its stream with a SYNC packet.

3.3 Frame descriptor
--------------------

The transport receiver parses the header in the receive domain, stores only
the payload in the buffer and commits the frame by pushing one 168-bit
descriptor into the port's descriptor FIFO. The descriptor fields are listed
below.

===========  ==========  ==========================================================
bits         field       contents
===========  ==========  ==========================================================
[167:160]    opcode      header opcode
[159]        sync        header SYNC flag
[158:143]    write_id    write id
[142:119]    key         region index and key tag
[118:55]     va          VA of the first payload byte
[54:23]      total_len   total write length in bytes
[22:12]      pay_len     payload length in bytes
[11:0]       start       buffer word of the first payload byte
===========  ==========  ==========================================================

A receive buffer word holds 36 bits. Bits [31:0] carry four payload bytes and
bits [35:32] flag which of the lanes [31:24], [23:16], [15:8] and [7:0] are
valid. The first payload byte of a frame is placed in lane [31:24] of the word
named by start.

3.4 Region descriptor
---------------------

A region descriptor has 128 data bits, kept as two (72,64) SECDED words in a
4,096 x 144-bit table indexed by the key's region index. Word 1 holds bits
[127:64] and word 0 holds bits [63:0]. The fields are listed below.

==========  ========  ====================================================
bits        field     contents
==========  ========  ====================================================
[127]       valid     descriptor in use
[126]       writable  remote writes permitted
[125:114]   tag       key tag that packets must carry
[113:98]    root      PPN of the region's directory page
[97:68]     length    region length in bytes
[67:4]      base      VA of the region's first byte
[3:0]       zero      reserved
==========  ========  ====================================================

A region spans at most 2^18 pages of 4 KB. A descriptor whose
(base mod 4096) + length exceeds 2^30, or whose root is 32,768 or more, is
refused when it is committed, because its last region page number would not
fit in 18 bits or its directory would lie outside the pool.

3.5 Page table
--------------

A region's page table has two levels of 512 eight-byte entries. The region
page number is rpn = (VA >> 12) - (base >> 12). The directory entry sits at
pool address {root, rpn[17:9], 3'b000} and names the leaf page. The leaf entry
sits at {directory PPN, rpn[8:0], 3'b000} and names the data page. Both levels
use the entry format below.

=========  =====  =======================================
bits       field  contents
=========  =====  =======================================
[63]       valid  entry in use
[62:16]    zero   reserved
[15:0]     ppn    physical page number
=========  =====  =======================================

An entry that is not valid, has a nonzero reserved bit or holds a PPN of
32,768 or more is a translation fault. The physical address of a byte is
{PPN, VA[11:0]}.

3.6 Translation cache entry
---------------------------

The translation cache is direct mapped with 8,192 entries of 72 bits, one
(72,64) SECDED word each, and it holds leaf translations only. The entry
fields are listed below.

=========  ======  ==============================================
bits       field   contents
=========  ======  ==============================================
[63]       valid   entry in use
[62:51]    index   region index
[50:39]    tag     key tag of the region when the entry was filled
[38:21]    rpn     region page number
[20:5]     ppn     physical page number
[4:0]      zero    reserved
=========  ======  ==============================================

A lookup hits when the entry is valid and its index, tag and rpn all equal
those of the request. The entry is selected by

   cache index = (rpn[12:0] + (region index x 0x0A5B)[12:0]) mod 8,192

The region term is an odd multiple, added and not XORed, so the sequential
pages of neighbouring regions land 2,651 entries apart instead of one.

3.7 SECDED words
----------------

Each protected 64-bit word is stored with eight check bits of an extended
Hamming code in bits [71:64]. An all-zero word has all-zero check bits, so the
tables are valid and empty after configuration.

3.8 Host commands
-----------------

Host commands are sequences of 32-bit words on the bridge. Their formats are
listed below.

=====  ===================  ========================================  ==================================
code   command              words                                     answer
=====  ===================  ========================================  ==================================
0x01   register write       w0 {0x01, 8'b0, addr[15:0]}, w1 data      acknowledgement for a descriptor
                                                                      commit or invalidate, else none
0x02   register read        w0 {0x02, 8'b0, addr[15:0]}               register read data
0x03   page-table write     w0 {0x03, PA[26:3]}, w1 data[31:0],       none
                            w2 data[63:32]
0x04   drain                w0 {0x04, PA[26:3]}, w1 length in bytes   drain data records
0x05   barrier              w0 {0x05, 8'b0, tag[15:0]}                acknowledgement
0x06   sync                 w0 {0x06, 0xA5C3, number[7:0]}            none
=====  ===================  ========================================  ==================================

A page-table write stores one whole 64-bit word at an 8-byte aligned pool
address. A drain returns the whole 32-bit words that cover [PA, PA + length)
in address order. A sync command carries the number of the last bridge reset
that the host has seen, taken from the filler after its marker run (section
3.9). Outside a hunt it only restarts the count of commands that
EV_BRIDGE_RESET reports, whatever its number. A word with code 0x06 and bits
[23:8] other than 0xA5C3 is an unknown command.

After every bridge reset, the one at power-up included, the card hunts. It
reads words from the host and discards them until it has read three sync
commands in a row that carry the number of this reset, each with byte
enables 0xF. The first word after them that is not such a sync command
begins the next command, and no sync command of that run is executed. A
command cut by the reset is therefore discarded with the words that the
host sent before its sync commands. Sync commands with another number are
discarded like any other word, so a set that the host sent for an earlier
bridge reset, or after a core reset, cannot end the hunt. No command has
more than two words after its first, and every first word has a defined
code, so three equal words with the sync value occur in a stream of whole
commands only where the host sent a sync command, and any data words among
them come before it. The host sends three sync commands when it opens the
card, after each core reset, and once for each new bridge reset number that
it receives.

The card holds up to 17 commands that it has read and not yet taken for
execution, 16 queued and one assembled. While they wait it reads no further
command, so a write to R_RING_CONSUMER with 17 commands between it and a
waiting command is read, and one with 18 is not read until one of them is
taken.

3.9 Upstream records
--------------------

The card sends records to the host as sequences of 32-bit words. Bits [31:28]
of the first word give the record type, as listed below.

=====  ===================  ======  ==============================================================
type   record               words   layout
=====  ===================  ======  ==============================================================
0x1    completion           8       w0 {0x1, port[1:0], status[3:0], 6'b0, write_id[15:0]},
                                    w1 sequence number, w2 {8'b0, key[23:0]}, w3 VA[63:32],
                                    w4 VA[31:0], w5 total length, w6 bytes placed,
                                    w7 timestamp
0x2    event                8       w0 {0x2, source[3:0], code[7:0], info[15:0]},
                                    w1 sequence number, w2 to w6 by code, w7 timestamp
0x3    register read data   2       w0 {0x3, 12'b0, addr[15:0]}, w1 data
0x4    drain data           2 + n   w0 {0x4, 4'b0, n[7:0], 16'b0}, w1 {5'b0, PA[26:0]},
                                    then n data words, n from 1 to 64
0x5    acknowledgement      2       w0 {0x5, 4'b0, opcode[7:0], 16'b0}, w1 {addr[15:0], tag[15:0]}
0xE    filler               1       w0 {0xE, 20'b0, number[7:0]}
0xF    marker               1       w0 0xF35AC3A5
=====  ===================  ======  ==============================================================

The VA of a completion is that of the write's first byte. The timestamp is a
value of the free-running core-cycle counter (R_TIMESTAMP). A completion
carries the value of the counter when the completion queue took it from its
engine, and an event the value when it was posted, so after a posting stall
a completion can carry an earlier time than the record before it. Completions and events share one 32-bit sequence number, which
starts at zero after a core reset and grows by one per record. An
acknowledgement carries opcode 0x01 for a commit or an invalidate, with w1
holding the register address (0x0014 or 0x0015) in bits [31:16] and the tag
from bits [31:16] of the written value in bits [15:0]. For a barrier it
carries opcode 0x05 and w1 holds {16'b0, tag}.

The host finds each record from the length that the type of its first word
gives, and markers and fillers are records of one word. The card sends a
record or a drain stripe only when all its words are in the bridge, so only
a bridge reset can cut one on the pins. After every bridge reset, the one at
power-up included, the card sends a run of 128 markers and then a filler
before any other record. The longest record has 66 words, so a record cut by
the reset is completed by at most 65 markers, and at least 63 markers follow
at a record boundary. The filler carries the bridge reset number, which
steps by one at the start of every bridge reset, modulo 256, and is not
cleared by any reset. Power-up counts as the first reset, so its number is 1
after configuration. Two resets whose runs reach the host with no record
between them show as one longer run, and the filler names the later one.

A record whose last word has the marker value is void when the word after
it is a marker. The host therefore holds such a record until the next word
arrives, and takes it only when that word is not a marker. The card sends a
filler after every record and drain record whose last word has the marker
value, so that word always follows. A record whose last word has the marker
value, and which a bridge reset follows before its filler, is void as well.
The host recovers it like any record that the reset lost (interface
specification, section 3.6).

The completion status codes are listed below.

======  ==============  ==================================================
status  name            cause
======  ==============  ==================================================
0x0     ST_OK           every byte placed
0x1     ST_BAD_KEY      descriptor not valid or key tag different
0x2     ST_READ_ONLY    region not writable
0x3     ST_BOUNDS       write extent outside the region
0x4     ST_XLATE_FAULT  page-table entry invalid, reserved bit set or PPN
                        outside the pool
0x5     ST_ECC          double-bit error in the descriptor or translation
0x6     ST_ABORTED      port lost, port reset, or SYNC received while the
                        port waits for SYNC with the write open
0x7     ST_PROTOCOL     packet out of sequence within the write
======  ==============  ==================================================

Event sources are 0 to 3 for the ports, 4 for the region table, 5 for the
translation cache and 6 for the host unit. The event codes and the contents
of their words are listed below.

======  ================  =======  ====================  ==========================================
code    name              source   info                  w2 to w6
======  ================  =======  ====================  ==========================================
0x01    EV_ECC_DOUBLE     4, 5     entry index           w2 further errors of the same table
                                                         merged into this event, w3 zero
0x02    EV_DESC_REFUSED   6        region index          w2 acknowledgement tag, w3 reason (1
                                                         extent past 2^30, 2 root outside pool,
                                                         2 when both hold)
0x03    EV_PORT_LOST      port     cause bits            w2 number of writes aborted
0x04    EV_PORT_UP        port     zero                  zero
0x05    EV_CORE_RESET     port     zero                  zero
0x06    EV_BAD_COMMAND    6        reason                w2 first word of the command
0x07    EV_BRIDGE_RESET   6        commands executed     w2 bridge reset number
======  ================  =======  ====================  ==========================================

The cause bits of EV_PORT_LOST are bit 0 for a stopped clock, bit 1 for a
clock out of frequency, bit 2 for in-band link down or a speed other than
1000 Mb/s, and bit 3 for the PHY interrupt. The reasons of EV_BAD_COMMAND
are 1 for an unknown opcode, 2 for an unmapped register, 3 for a write to a
read-only register, 4 for a drain of zero length or past the pool, 5 for a
consumer index out of range and 6 for a word with byte enables other than
0xF. Words w2 to w6 that are not listed are zero.

EV_BRIDGE_RESET is posted once after each bridge reset that begins while
the core is out of reset, unless a core reset follows before it is queued.
Its info field holds the number of commands that the host unit has taken
for execution, modulo 65,536, counted from the later of the core leaving
reset and the last sync command executed. Writes to R_RING_CONSUMER are not
counted, because the bridge handles them itself. Commands are taken in
order, so the count tells the host which of its commands were executed
before the reset. Word 2 holds the number of the reset. The event is queued
only once every command taken before the reset has posted its answer, so no
answer of such a command follows it. An event of an earlier reset can still
follow the marker run of a later one, and the number tells them apart.

4 Physical address map
======================

A physical address has 27 bits. PA[26:12] is the PPN and PA[11:0] the offset
in the 4 KB page. Each channel holds 64 MB in two 256 Mb x16 parts side by
side, with four banks of 8,192 rows of 512 32-bit columns, so a row holds
2 KB. The mapping is given below.

=========  ===============================  =========================================
item       bits                             note
=========  ===============================  =========================================
channel    XOR of PA[26:8]                  stripe of 256 bytes, PA[26:8] constant
bank       PPN[1:0]                         PA[13:12]
row        PPN[14:2]                        PA[26:14]
column     {PA[11:9], PA[7:2]}              32-bit column, PA[8] follows from channel
=========  ===============================  =========================================

Within a page, PA[8] flips the channel, so the 16 stripes of a page are split
eight and eight, and each channel holds a 2 KB half of each page in one row.
Plain PA[8] is not used as the channel select, because it equals VA bit 8,
which the sender controls. Every PPN bit takes part, so with pages allocated
contiguously, 256-byte writes at any power-of-two stride of 256 bytes or more
are split evenly between the channels.

The completion ring occupies 512 pages (65,536 records of 32 bytes) from the
PPN in R_RING_BASE. The record with sequence number s is written at
PA = R_RING_BASE x 4,096 + 32 x (s mod 65,536). The pool has no fixed
reserved area. The host sets aside the pages that hold page tables and the
ring, and maps no region page onto them.

5 Register map
==============

Registers are 32 bits wide at 16-bit word addresses. Access types, reset
values and the effect of each access are given in the interface
specification, section 5. The map is shown below.

========================  =================  ====================================================
address                   name               contents
========================  =================  ====================================================
0x0000                    R_ID               0x41544252
0x0001                    R_VERSION          0x00010003, [31:16] major 1, [15:0] minor 3
0x0002                    R_CONTROL          [3:0] port enable, bit n for port n
0x0003                    R_STATUS           [3:0] port up
0x0004                    R_BACKLOG_LIMIT    [15:0] backlog limit in bytes
0x0005                    R_WALK_LIMIT       [3:0] walk limit in pages
0x0006                    R_RING_BASE        [31] ring enable, [14:0] first PPN of the ring
0x0007                    R_RING_CONSUMER    sequence number of the oldest record not yet
                                             consumed
0x0008                    R_RING_PRODUCER    sequence number of the next record
0x0009                    R_TIMESTAMP        core-cycle counter
0x0010                    R_DESC_STAGE0      base[31:0]
0x0011                    R_DESC_STAGE1      base[63:32]
0x0012                    R_DESC_STAGE2      {2'b0, length[29:0]}
0x0013                    R_DESC_STAGE3      {valid, writable, 2'b0, tag[11:0], root[15:0]}
0x0014                    R_DESC_COMMIT      {ack tag[15:0], 4'b0, region index[11:0]}
0x0015                    R_INVALIDATE       {ack tag[15:0], 4'b0, region index[11:0]}
0x0018                    R_ECC_CORRECTED    [15:0] region table, [31:16] translation cache
0x0019                    R_ECC_DOUBLE       [15:0] region table, [31:16] translation cache
0x001A                    R_WALKS            walks finished, demand and prefetch
0x0020                    R_PHY_CONTROL      [20:16] MDIO address, [12:8] interrupt status register,
                                             [3:0] PHY reset request, bit n for PHY n
0x0021                    R_MDIO_COMMAND     [31] write, [30] busy (read only), [25:24] PHY,
                                             [20:16] register, [15:0] write data
0x0024 + n                R_MDIO_RESULT      [31] valid, [29] write, [28:25] result sequence,
                                             [24] absent, [20:16] register, [15:0] read data
0x0028 + n                R_PHY_INT_STATUS   [31] valid, [28:25] result sequence, [24] absent,
                                             [20:16] register, [15:0] read data
0x0030                    R_SNAP_BYTES_LO    bytes[31:0] of the last snapshot
0x0031                    R_SNAP_BYTES_HI    [15:0] bytes[47:32] of the last snapshot
0x0032                    R_SNAP_VIOLATIONS  violations of the last snapshot
0x0033                    R_SNAP_SEQUENCE    sequence number of the next record when the
                                             snapshot was taken
0x0034                    R_SNAP_STAMP       [31] taken since the core reset, [24] cleared,
                                             [23:16] core reset number, [7:0] region index
0x0035                    R_STALE_KEYS       completions of regions 0 to 255 whose key tag
                                             differs from the counted tag
0x0100 + 0x20 n + 0x00    RP_FRAMES_OK       frames admitted on port n
0x0100 + 0x20 n + 0x01    RP_FCS_ERRORS      frames dropped for a bad FCS
0x0100 + 0x20 n + 0x02    RP_HDR_ERRORS      frames dropped for a header error
0x0100 + 0x20 n + 0x03    RP_DUPLICATES      duplicate frames dropped
0x0100 + 0x20 n + 0x04    RP_SEQ_NAKS        frames dropped out of sequence
0x0100 + 0x20 n + 0x05    RP_RNR_NAKS        frames not admitted
0x0100 + 0x20 n + 0x06    RP_BYTES           payload bytes admitted
0x0100 + 0x20 n + 0x07    RP_COMPLETIONS     completions posted
0x0100 + 0x20 n + 0x08    RP_LOSSES          port losses
0x0100 + 0x20 n + 0x09    RP_MISS_STALLS     translations waited on for 20 or more core cycles
0x0100 + 0x20 n + 0x0A    RP_SYNC_DROPS      frames dropped while waiting for SYNC or disabled
0x0100 + 0x20 n + 0x0B    RP_REPLY_DROPS     answers dropped with the answer FIFO full
0x0100 + 0x20 n + 0x0C    RP_LOSS_STATE      [19:16] cause bits of the losses not yet cleared,
                                             [15:0] writes those losses aborted
0x0400 + 2 r              R_COUNT_READ       region r (0 to 255), a read takes a snapshot and
                                             returns bytes[31:0]
0x0401 + 2 r              R_COUNT_CLEAR      region r (0 to 255), a read takes a snapshot,
                                             clears the counters and returns bytes[31:0]
========================  =================  ====================================================

6 Operation
===========

6.1 Receive and admission
-------------------------

Each port carries one connection and accepts only the expected PSN, so no
reordering is needed. A data frame is admitted when its transport header has
been parsed and all of the following hold:

1. The PSN equals the expected PSN, or the port waits for a SYNC packet and
   the SYNC flag is set.
2. The receive buffer has at least 360 free words, room for the largest
   payload.
3. The backlog, which is the buffer space of the payloads committed and not
   yet freed, four bytes for each 32-bit word, is below R_BACKLOG_LIMIT
   (default 2,304 bytes). A 1-byte payload counts 4 bytes and a 38-byte one
   40.
4. The pages ahead are below R_WALK_LIMIT (default 2).
5. For a FIRST or ONLY packet, the port has fewer than 32 open writes. A
   write is open from the admission of its first packet until its completion
   is posted.
6. A descriptor FIFO slot is free (64 slots).

The pages ahead are counted over the frames waiting in the buffer. For each
waiting frame, the 4 KB pages that its payload touches are counted when they
differ from the page of the last byte of the frame before it, where a page is
named by region index and VA[63:12]. While the translation cache sweeps a
region (section 7.2), every frame of that region walks, because its lookups
miss and fill nothing, so each such frame counts as a page of its own. Each
counted page is a possible walk that stalls the engine before a newly
admitted frame is placed. The two limits are derived in section 8.4.

A frame's first page stops being counted once the placement engine has
obtained its translation, or has finished with the frame without one,
because that page can no longer walk. The engine reports each such frame
with a count that crosses to the receive domain in Gray code, like the
count of frames done, so admission sees it a few cycles late and never
early. A frame that enters a new page and crosses into the next therefore
counts two pages until the lookup of its first piece has been answered, and
one page from then until it is done.

For rule 5 the host unit reports each posted completion back to its
engine, and the port counts the write as closed only then. A completion that
waits in the host region's completion stage or in the completion queue's
register therefore keeps its write open.

Rule 6 is judged on a registered full flag of the descriptor FIFO in the
receive domain. A slot freed in the core reaches the flag through two
synchronizer flops and the pointer's binary conversion, so admission sees the
slot at most six rx_clk cycles (48 ns) after it is freed, one cycle of
synchronizer resolution included. A frame can therefore be refused for a slot
freed within that time, but no frame is admitted without a slot.
A slot is freed when its descriptor moves to the FIFO's output register,
and the engine takes each descriptor from a one-entry stage on its own side,
so up to 66 admitted frames can wait in front of the engine.

A frame that passes admission is written to the buffer and committed when its
FCS is good. A frame with a bad FCS or header is dropped and counted, and its
buffer words are released. A frame that fails rule 1 or rules 2 to 6 is
dropped and answered as given in the interface specification, section 2.3.
Dropped frames are counted, and the sender learns of them by a NAK, an RNR
or a missing ACK, after which it replays from the PSN it was given
(go-back-N). After a reset of the port's receive domain or of the core, the
port waits for a SYNC packet. It drops every other data frame without an
answer and counts it, and it takes the PSN of the SYNC packet as the expected
PSN. A SYNC packet closes open writes only while the port waits for SYNC.
Once synchronised, a frame with the SYNC flag follows the ordinary PSN rules
and closes nothing, so a SYNC frame resent after a lost ACK is dropped as a
duplicate and never placed twice.

The buffer is full when it holds more than 3,736 words. Fewer than 360
words are then free, so rule 2 refuses every frame, whatever its length.
With both limits at their largest, the backlog limit (65,535 bytes) never
applies, because the whole buffer holds 16,384 bytes. The walk limit admits
a frame with at most 14 pages ahead, and the frame adds at most two, so the
frames waiting span at most 16 counted pages. Small writes that each start
a new page are therefore refused once 15 frames wait, which is 960 words for
256-byte writes. To pass 3,736 words, the frames waiting must carry
3,737 x 4 / 16 = 934 bytes per counted page on average. At line rate such a
page takes at least (934 + 98) x 8 ns = 8.3 µs on the wire, where 98 bytes
are the preamble, headers, FCS and gap of one frame. Its demand walk ends
within the four-port walk time of 4.71 µs (section 8.3), and placing 934
bytes at the buffer read rate of 360 MB/s takes 2.6 µs, 7.3 µs in all.
Misses whose walks stay within that bound therefore do not fill the buffer.
It fills when the engine stops for longer, for example while sdram_clk is
held (section 7.4).

6.2 Check and split
-------------------

The placement engine takes its port's descriptors in order. For a FIRST or
ONLY packet it looks up the region and checks that the descriptor is valid
with an equal key tag, that it is writable, and that the write extent
[VA, VA + total length) lies inside [base, base + length). The bounds are
compared with 65-bit arithmetic. A MIDDLE or LAST packet must continue where
the write's previous packet ended, with the same write id, key and total
length, and the region is looked up again for each packet, so a change of the
descriptor takes effect at the next packet. A LAST packet must end at the
write's last byte, and an ONLY packet must carry the whole write. A FIRST
packet longer than the write's total length, or a MIDDLE packet that ends
past it, fails the write with ST_PROTOCOL and places nothing.

A FIRST or ONLY packet that arrives while a write is open closes that write
with ST_PROTOCOL and the bytes of its placed packets, and starts its own
write. A MIDDLE or LAST packet with no write open is admitted and
acknowledged, places nothing and gets no completion.

The payload is split into pieces at each 4 KB VA boundary, and each piece is
translated with rpn = (VA >> 12) - (base >> 12). A translation miss stalls the
engine at the missing piece, and the port's later frames wait in the buffer.
The other ports keep placing. The bytes of a piece are rotated to the physical
alignment and formed into 64-bit words with byte masks. The words are staged
up to the next 256-byte stripe boundary, so a run stays within its stripe and
therefore its channel. A full stripe or the end of a piece releases the run.

6.3 Translation and walks
-------------------------

The four engines share the translation cache through round-robin arbitration,
and hits are answered in a pipeline. A miss goes to the walker, which performs
one walk at a time. Demand walks are served in arrival order ahead of
prefetches. Each engine has at most one demand walk outstanding, and the
walker holds one demand request and one prefetch candidate per engine.

A piece whose lookup hits, or whose demand walk fills the cache, offers rpn + 1
for prefetch when the next page lies inside the region. A demand miss that
joins a prefetch of its own page counts as a fill. The walker looks the
offered page up in the cache, in a pipeline cycle that no engine uses, and
walks it only when that lookup misses. A fill of the page before its walk
starts drops the candidate. A walk that faults offers nothing, and neither
does the fill of a prefetch, so prefetches do not run ahead of the stream. An
offer equal to the engine's previous one is dropped, so the pieces of one page
offer the next page once. The lookup of a candidate only reads, and an ECC
error that it meets is neither corrected nor counted but left to the lookup
of the piece. A demand miss on the page being prefetched waits for that
prefetch.

A lookup that misses is replayed from the engine's request slot, instead of
going to the walker, when its cache word was written after the lookup read
it or when a walk for that word has already read its leaf entry. The
replay reads the word again, so a page that a walk fills while a lookup of
it is in the pipeline is walked once.

A walk reads the directory entry and then the leaf entry through the priority
lane of the channel that holds each entry. A valid leaf is written to the
cache and returned to the engine. A fault on a demand walk fails the write
with ST_XLATE_FAULT and fills nothing. A fault on a prefetch is dropped with no
fill and no status. The walk time is bounded in section 8.3.

6.4 Write path and channels
---------------------------

One 64-bit path carries one word per core cycle from five requesters, the four
engines and the ring writer, to the channels. It is granted round robin for
whole runs, and the words of a run pass on consecutive cycles.

Each channel has a main queue and a priority lane of two entries. The main
queue carries placement and ring writes, fences and drain stripe reads in
order. The priority lane carries host page-table writes, walker reads and
host fences in order. The host unit sends a page-table write or a host fence
only into an empty lane, so a walker read finds at most one page-table write
ahead of it. The controller serves the following, in order of precedence:

1. a refresh that has fallen due, at the next run boundary,
2. the priority lane, at the next 64-bit word boundary, interrupting a run or
   a drain stripe read, which then resumes with a new activation,
3. a drain stripe read, when the drain token bucket holds a full stripe,
4. writes and fences of the main queue,
5. other drain stripe reads.

The drain token bucket fills at 50 MB/s per channel up to 256 bytes, and each
drain stripe read takes 256 tokens whatever its length, down to zero. Drain
reads therefore have a guaranteed 100 MB/s in total and use spare bandwidth
beyond it, but cannot take more than that from placement. A drain stripe read
is not served before an earlier write to any of its bytes. A page-table write
is not served before an earlier write of the main queue to the same bank and
row hash (1,024 hashes), so it follows every queued write to its bytes, and a
hash collision only delays it. Walker reads are not held by this rule. Page
tables are written through the priority lane, so a walk needs no order against
the main queue, and a collision would hold the walk behind the whole queue.
Consecutive writes to an open row are issued without a new activation.
Refresh issues 8,192 auto refreshes per 64 ms, one every 7.8125 µs.

A write is retired when its data is in the array, with tWR met. A fence is
acknowledged when all earlier writes of its queue are retired. A fence or read
is retired only after the core has taken its response. Each response carries
the tag of its command. A port's fence tag is {port, slot}, where the slot is
the write's place in the port's fence list. A walker read's tag is
{SRC_WALK, sequence}, where the 5-bit sequence grows by one per read, and host
fences carry {SRC_HOST, sequence} in the same way. Each requester expects the
responses of its commands on a channel in the order it issued them, and a
response with any other tag is discarded (section 7.4).

A drain read is issued only when the bridge's drain FIFO has room reserved
for its whole stripe, so a host that stops reading cannot stall a channel.
The drain engine merges the two channels' stripes back into address order.

6.5 Completions and the ring
----------------------------

When the LAST or ONLY packet of a write has been issued, or the write has
failed, the engine sends a fence to each channel and enters the write in its
fence list of eight writes. Fences do not block placement of later packets
until the list is full. A write's completion is posted, in the order of the
port's writes, once both fence acknowledgements have arrived. A drain read
issued after the host has received a completion therefore returns the new
bytes.

The completion queue takes completions from the four ports, events and host
answers in round robin. Aborted completions of a lost port are taken only when
no other record waits. Sequence numbers are assigned as records leave the
queue, so the record stream is in sequence order. Each completion and event
record goes to the bridge and, when the ring is enabled, is written to the
ring through the write path. R_RING_PRODUCER advances when the record's ring
write has entered its channel queue, so a drain of the ring issued after
reading R_RING_PRODUCER returns all records below it. With the ring
disabled it still holds the sequence number of the next record.

The ring is full when R_RING_PRODUCER minus R_RING_CONSUMER equals 65,536.
A full ring stalls the posting of completions and events, and no record is
overwritten. Read data, acknowledgements and drain data do not wait for ring
space, but a commit, invalidate or barrier can wait for a completion or
event that does. Each engine then closes no further write once it holds ten
completed writes, though it places the packet it holds (section 8.4), and the
ports back up and answer with RNR. The host returns its consumer index by
writing R_RING_CONSUMER.
That write bypasses the ordered command stream and reaches the completion
queue through a separate handshake. A ring-full stall therefore cannot deadlock
with a command, such as a revoke that waits for placements, that is queued
ahead of the consumer write.

At the bridge, completion, event, read-data and acknowledgement records leave
in queue order, ahead of drain data. The bridge switches between the two only
at record boundaries.

6.6 Host commands
-----------------

The host unit executes commands in arrival order. A page-table write goes to
the priority lane of the channel given by its PA. A descriptor is written
through the four staging registers and takes effect on one commit, which
copies the staging registers as it executes and writes both SECDED words in
one access. No lookup can see a partly written descriptor or page-table
entry.

A commit (a write to R_DESC_COMMIT) proceeds in these steps:

1. A host fence is sent through the priority lane of each channel, and the
   commit waits for both acknowledgements, so all earlier page-table
   writes are retired.
2. The descriptor is checked as in section 3.4. A refused descriptor leaves
   the table unchanged, and EV_DESC_REFUSED is posted in place of the
   acknowledgement.
3. The descriptor is written to the region table. Lookups after this cycle
   use it.
4. The cache sweep for the region index starts (section 7.2).
5. The acknowledgement is posted once the sweep has finished and every
   placement that used the old state has finished.

An invalidate (a write to R_INVALIDATE) performs steps 1, 4 and 5. A
placement has used the old state when its packet was looked up before step 3,
or when it used a translation of the region obtained before step 4. It has
finished when the write path has taken its last word. Its words need not be
in the SDRAM array yet, and its fences and completion are not waited for.
Each engine answers the quiesce request of step 5 once the packet it holds
has passed its last placed piece and the words it owed at that moment have
been taken. The engine of a lost port answers once it has counted the loss
and every write it aborted has left it with both fences acknowledged
(section 7.3), so all the words that port placed are in the SDRAM array. An
engine whose port is lost after it has answered withdraws its answer until
then. The host unit leaves step 5 when every engine has answered and, for each port
that is down, EV_PORT_LOST has been queued and the last aborted completion
has been posted. The acknowledgement therefore follows the EV_PORT_LOST and
every aborted completion of a port lost while the command waits, and one
rule holds for every port.

Posting stalls while the ring is full or, with the ring disabled, while the
bridge is held in reset. The aborted completions of a lost port, and the
EV_PORT_LOST ahead of them, then wait, and so do the command and every later
command. No deadlock follows, because a write to R_RING_CONSUMER still takes
effect, and the end of a bridge reset does not depend on the card.

Commands after a commit or invalidate, other than writes to R_RING_CONSUMER,
are executed only after its acknowledgement has been posted. A barrier is
acknowledged after all earlier commands have taken effect and their answers
have been posted. For a drain this means that the bridge has taken every
word of every stripe reserved for it, so the acknowledgement follows the
drain's last record.

Registers held outside the host unit (the ECC and walk counters, the PHY
registers and the port counters) are reached over a register bus with two
registered hops, one in the core and one below the ports. The host unit
sends one access at a time and waits for its answer, which comes after a
variable number of cycles, so register accesses keep command order. A target
that takes several cycles, such as a counter held in block RAM, fits the same
bus. The priority-lane merge keeps serving walker reads while the host unit
waits for an answer.

Each handshake between the core and the host unit crosses a registered stage
in the host region: the completions of each engine (one entry), the walker's
reads (two entries), the quiesce answers (one register) and the ECC events
(one waiting event per table, section 6.7). The channel responses are registered beside their channel before they
reach the engines, the walker and the host unit.

A drain is split into stripe reads, each issued with its FIFO space reserved,
and its data are returned as drain records of at most one stripe each. Every
stripe read covers the whole stripe. The request passed to the bridge with it
names the first and last word that the drain covers, and the bridge sends
those words as one record with the PA of the first and discards the rest. A
drain that starts or ends inside a stripe therefore takes the tokens, the
FIFO space and the bridge cycles of the whole stripe. The drain engine holds
up to four drain commands, and a fifth waits in the command stream.

6.7 ECC
-------

Region descriptors and cache entries are checked on each read. A single-bit
error is corrected, counted in R_ECC_CORRECTED and scrubbed back. The scrub
write is cancelled when any other write to the same entry has been issued
since the read, so a scrub cannot restore a revoked descriptor or an
invalidated translation. A double-bit error fails the write with ST_ECC, is
counted in R_ECC_DOUBLE and raises EV_ECC_DOUBLE. One event per table waits
to be posted at a time, and errors of that table that arrive meanwhile are
merged into it and counted in its word 2, so no error goes unreported and
the events ahead of a completion stay bounded. The completion of the failed
write carries its key and port. A cache entry with a
double-bit error is invalidated. A descriptor with one stays in the table and
fails its lookups until the host commits it again.

6.8 Region counters
-------------------

Regions 0 to 255 each have a 48-bit byte counter, a 32-bit violation
counter and a 12-bit counted tag, which names the registration that the
counters belong to. The card also has one 32-bit stale-key counter. The
counters are updated at the completion queue, at the point where a
completion takes its sequence number. A completion whose key names a region
index below 256 changes the counters as listed below.

=============================  ======================  ======================  =================
completion                     byte counter            violation counter       stale-key counter
=============================  ======================  ======================  =================
key tag equal to counted tag   adds the bytes placed   adds 1 for status 0x1   unchanged
                               (word 6)                to 0x4
key tag not equal              unchanged               unchanged               adds 1
=============================  ======================  ======================  =================

Bytes are counted whatever the status. ST_BAD_KEY, ST_READ_ONLY, ST_BOUNDS
and ST_XLATE_FAULT are violations because the sender's request caused them.
ST_ECC, ST_ABORTED and ST_PROTOCOL report faults of the card or the link, so
they are not violations, and neither is ST_OK. Completions of indices 256 and
above, events and answers change no counter. The byte counter wraps modulo
2^48 and the other two modulo 2^32.

A commit of an index below 256 that is not refused sets the counted tag to
the tag of the committed descriptor and clears the region's two counters,
also when the descriptor is not valid. It takes effect where its
acknowledgement enters the record stream. A completion ahead of the
acknowledgement is counted under the old tag before the clear, and one
behind it under the new tag. Late completions of the old registration
therefore go to the stale-key counter, unless the new descriptor has the
same tag. A revoke is a commit, so it clears the counters as well, and a
host that wants the last counts of a registration reads them first. A
refused commit and an invalidate change no counter.

The host reads a region as one snapshot. A read of R_COUNT_READ r copies the
counters of region r into the holding registers R_SNAP_BYTES_LO to
R_SNAP_STAMP, and a read of R_COUNT_CLEAR r does the same and clears both
counters in the same read-modify-write, so no completion falls between the
read and the clear. Both answer with bytes[31:0] of the snapshot. The
snapshot counts exactly the completions of region r with the counted tag
whose sequence numbers are below R_SNAP_SEQUENCE, since the last clear of the
region by a commit, a read-and-clear or a core reset. This holds because the
host unit sends the snapshot request in a cycle in which no completion
starts, takes R_SNAP_SEQUENCE in that cycle, and starts no completion of
regions 0 to 255 until the answer has arrived. A read of R_STALE_KEYS goes
through the counter block in the same way. The holding registers keep the
last snapshot until the next one, through a bridge reset as well, and read
zero after a core reset until the first snapshot.

R_SNAP_STAMP carries the core reset number, which steps by one at the start
of every core reset, modulo 256. It is kept in the bridge domain and cleared
only by configuration, so a host can tell a core reset from a wrap. A core
reset clears every counter and sets every counted tag to zero. The counter
block then clears its 512 rows at one per core cycle (5.7 µs), and requests
wait until it has finished. No completion can be posted in that time,
because the ports stay closed while the tables are cleared (section 7.4).

The counters are kept in block RAM in the region table unit. The holding
registers, the word selection and the request logic are in the host unit.
The two are joined by a link that is registered at both ends in each
direction, like every boundary between the host region and the core. The host unit sends one request at a time and
waits for its answer before the next. A completion of regions 0 to 255 sends
an update in the cycle it starts, and a commit sends its request in the cycle
its acknowledgement starts, in which no completion starts. Section 8.8
derives the update rate and the hold.

7 Special cases
===============

7.1 Failed writes
-----------------

A write whose packet fails a check gets a completion with that check's status
and the bytes placed before the failing piece, which include the pieces of
the failing packet placed before it. The rest of its packets are
discarded, and their buffer words are freed. The completion is fenced and
posted in order like any other.

7.2 Revoke and reuse of a key
-----------------------------

A region is revoked by committing its descriptor with valid clear. The key
tag has 12 bits, so the tags of one region index repeat after 4,096
registrations. A translation cached for an old registration could then match
a packet of the new one. Each commit and invalidate therefore sweeps all
8,192 cache entries and clears the translations of that region index,
one entry per core cycle. When the sweep starts, every request of that index
already in the translation path is void: the walk in progress, the misses
queued for the walker and the lookups in the pipeline. A lookup whose
region check was granted before the sweep started is void as well, wherever
it waits, because it may carry the old root. The cache toggles a one-bit
sweep epoch when it accepts a commit or invalidate. Each engine takes the
epoch at the grant of its region check and sends it with every lookup up to
its next check, and the arbiter voids a lookup of the swept index whose
epoch differs from the current one. The table write of a commit comes no
later than its sweep start, so a check that read the old descriptor always
carries the old epoch. One bit is enough, because the acknowledgement waits
for the packet that holds the check, and no later sweep can start before its
last lookup. A prefetch offer still pending from a fill is dropped at the
sweep start. A void walk fills nothing, and each engine whose request was
void is answered with retry, so it looks up the descriptor again and repeats
the translation of that piece.
A hit already in the pipeline is returned and counts as a placement that
used the old state. The acknowledgement follows the sweep
and the end of every placement that used the old state (section 6.6). After
it, no translation of the old state is cached and no placement under the old
state remains.

A packet that arrives with the new key before the acknowledgement is checked
against the new descriptor and may be slower, but it is placed correctly. The
host must not reuse the pages of a revoked region before the acknowledgement.
A completion with the old key can still follow the acknowledgement. It
reports the bytes placed before the revoke took effect. After the
acknowledgement every word placed under the old state is in the write path
or a channel queue, and each channel keeps it ahead of every later write and
drain read of the same bytes. A new region on the same pages therefore
overwrites the old bytes, and a drain of them returns the placed bytes. This
holds as well for a port lost while the revoke waits, whose words are all in
the SDRAM array before it answers (section 6.6). The interface
specification, section 3.5, lists what a host may rely on.

A host that changes or clears a valid page-table entry must then invalidate
the region. The invalidate is applied only after the page-table write is
retired, so no walk after it can return the old PPN.

7.3 Port loss and abort
-----------------------

A port is lost when any of the following occurs:

1. no edge of its RX clock is seen for 1 µs,
2. its RX clock frequency is more than 2% away from 125 MHz over a 16 µs
   window,
3. the RGMII in-band status reports link down or a speed other than
   1000 Mb/s,
4. its PHY interrupt asserts while the port is up. The PHY's interrupt mask
   is set to link changes, and the status read over MDIO follows only for the
   record.

The port's receive domain is then held in reset, and its placement engine
stops at the next piece boundary. A walk for that port finishes and is
discarded. The write the engine holds is closed with ST_ABORTED and its
bytes placed, and fences are sent for the pieces placed. The descriptor FIFO
is not reset at the loss, because it holds the first packets of admitted
writes that are not yet placed. Once the last descriptor pushed before the
loss has crossed (the engine waits 9 core cycles in its abort state), the
engine counts the loss. The count is the sum of three terms: the ST_ABORTED
writes in its fence list and completion register in the cycle it sees the
loss, the writes it has closed with ST_ABORTED since, and the first packets
in the FIFO. The engine then pops every descriptor, frees its buffer words
and closes each write that a first packet opens with ST_ABORTED and zero
bytes placed. The port's open writes (at most 32) therefore all get
completions, and those not already fenced with another status get
ST_ABORTED. A write whose last piece was placed before the loss was seen
keeps its status, can complete after EV_PORT_LOST, and is not in the
event's count.

EV_PORT_LOST carries the count in word 2 and is queued once the engine has
counted. From the cycle the host unit sees the loss until the event is
queued, the host unit holds back the port's ST_ABORTED completions, so the
event precedes every completion that the count includes. An ST_ABORTED
completion that had already left the engine when the loss was seen can only
be that of a write closed by a SYNC packet. It is not held back but posted
before the event, and the event waits for it. Word 2 therefore equals the number of
ST_ABORTED completions of the port that follow the event and precede its
next EV_PORT_UP. The other ports are not stalled, because the aborted
records go upstream only when no other record waits.

The descriptor FIFO is reset, and the port can come up again, only after
the engine has popped every descriptor and every completion of the port has
been posted, the buffer words are freed, EV_PORT_LOST has been queued and the last
aborted completion has left the completion queue. No step of the old
connection is therefore counted against the new one. When the clock and
link return after that, the port leaves reset and EV_PORT_UP is queued. The
port then waits for a SYNC packet. A SYNC packet that arrives while the port
has open writes also closes them with ST_ABORTED before it is placed.

The event queue holds eight events and fills only while posting stalls. A
report is never merged or overwritten while it is full. A lost port stays
down until its EV_PORT_LOST has been queued. Once a port has come up, its
EV_PORT_UP stays due until it is queued, a loss that follows meanwhile is
reported after it, and the port's ST_ABORTED completions wait for it. Each
loss therefore has its own EV_PORT_LOST between two EV_PORT_UP events.

The cause bits of EV_PORT_LOST are those of the conditions above that hold
in the cycle the loss is detected. A frequency window that closes out of
range in a core cycle without an RX clock edge takes effect at the next
edge, and is dropped if no edge comes before the clock is found stopped. A
stopped clock clears the frequency check only one cycle after it is found
stopped, wherever it stops in the window, so it is reported as bit 0 alone.

RP_LOSS_STATE of the port collects each loss when the engine counts it, so a
host that polls it, or that lost records to a bridge reset, still learns of
the loss. The cause bits are ORed into bits [19:16], and the count is added
to bits [15:0], which stop at 0xFFFF. A write clears the cause bits written
as one and subtracts the written count, stopping at zero. A host
acknowledges the losses it has seen by writing back the value it read. A
loss counted between the read and the write keeps its count in the register
and any cause bit that the written value did not hold, so a loss with no
writes aborted and only cause bits that were already set leaves no trace
there, and only its event reports it. The register is updated before the
host unit can queue the loss, so it includes every loss whose EV_PORT_LOST
has been posted, unless a write or a core reset has cleared it since.

7.4 Resets
----------

Each clock domain has a separate reset, asserted asynchronously and released
synchronously after its PLL locks or its clock is seen running. The governing
rule is that no port accepts a transfer while the logic behind it is in
reset. The reset of each domain is carried into the other domain of each of
its crossings, where it holds that side's pointers at zero. A reset can stop
the clock of either side, because a board reset stops the output of every
PLL and the PLLs lock again in any order. The pointers of every dual-clock
FIFO and every Gray count are therefore cleared asynchronously at the
assertion, on each side by that side's reset, and every local copy of a
reset asserts asynchronously too. A side whose clock is stopped still shows
zero to the other side, so both pointers are zero before either side moves
again, whichever clock starts first. The consumer index handshake is held
on both sides by both resets. The port's limits and counter snapshots are
sent again continuously, so a transfer repeated after a reset is harmless.
The SDRAM command and response queues are cleared by neither reset. The
core holds its side while the SDRAM side is in reset, and the SDRAM side
rewinds to it after the release. The record FIFO and the drain FIFOs are
the exception. A core reset does not clear the record FIFO, and an SDRAM
reset does not clear a drain FIFO. Each drops only the record or stripe
being written, so the records posted before a core reset and the stripes
retired before an SDRAM reset are sent. A bridge reset clears both sides of
all of them. The effect of resetting each domain alone is given below.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - domain
     - while held
     - after release
   * - rx_clk[n]
     - Port n is lost (section 7.3). Its frames are dropped without an
       answer. The other ports and the host are not affected.
     - EV_PORT_UP is posted. The port accepts only a SYNC packet and drops
       other data packets without an answer.
   * - tx_clk
     - No frame is sent on any port. The receivers keep admitting frames,
       and answers requested meanwhile are discarded on both sides of the
       reply FIFO.
     - Each port that has accepted a packet since its last receive reset
       sends its current answer once, ahead of any later answer. The
       current answer is an ACK of its last accepted PSN or the NAK of an
       open gap. A sender whose RNR was lost recovers by its retransmit
       timeout.
   * - core_clk
     - All ports drop frames without an answer, and their buffers are
       flushed. The bridge reads no command, begins no record or drain
       stripe, and finishes the one it has begun. Commands already read from
       the bridge chip are discarded, including one whose words straddle the
       assertion. Drain stripe reads issued before the assertion are void.
       The SDRAM controllers keep serving their queues and keep refreshing.
     - Registers return to their reset values. The region table and the
       cache are cleared in 8,192 core cycles (91 µs), during which the ports
       stay closed. Records posted before the assertion are sent first, then
       EV_CORE_RESET once per port. Each port accepts only a SYNC packet. No
       drain stripe read is issued for 16,384 core cycles (182 µs).
   * - sdram_clk
     - The core holds new memory requests. The ports back up and answer with
       RNR. Walks, completions, drains and page-table writes wait. Host
       commands stop at the first drain, barrier, commit or invalidate, or
       at a page-table write that finds no room toward its channel, and the
       first page-table write of a hold is taken. The words of a
       drain stripe cut by the reset are dropped in the bridge.
     - The controller initializes the parts again without the power-up
       wait (PRECHARGE ALL, eight refreshes and the mode register, about
       0.67 µs), and replays each queue from its oldest unretired entry,
       which reads a cut stripe again whole. Repeated responses are
       discarded.
   * - bridge_clk
     - The card drives no bus cycle. Commands not yet executed are
       discarded. Records, drain data and answers for the host that are in
       the bridge are discarded, together with every drain taken before the
       assertion. With the ring enabled, records posted during the hold are
       discarded too, and completions and events still go to the ring. With
       the ring disabled they wait in the host unit until the release. A
       record cut by the assertion is dropped up to its last word.
     - The card sends 128 markers and a filler with the reset number
       (section 3.9), and discards the words from the host until three sync
       commands with that number (section 3.8). It posts EV_BRIDGE_RESET once
       every command taken before the assertion has answered, and no drain
       stripe read is issued for 16,384 core cycles (182 µs). The host
       recovers as given in the interface specification, section 3.6.

An SDRAM reset must neither lose nor repeat a fence acknowledgement or walker
read data. A fence or read is retired only after the core has taken its
response, so a response lost in the flush is produced again by the replay.
A response that the core took before the controller learned of it is also
produced again. It then carries a tag that its requester no longer expects,
and it is discarded. The core takes only a few responses in the time the
controller needs to learn of them, fewer than the eight slots of a fence list
or the 32 values of a read sequence, so a repeated tag cannot be the expected
one. Writes are replayed in their original order, and a repeated write leaves
the same data. A drain stripe is retired only when all its words are in the
drain FIFO, and an incomplete stripe is discarded and read again. Drain
stripes carry no tag, and the bridge pairs each stripe with the next request
in order, so a stripe must not be read again once the drain FIFO has kept it.
The core's copy of the retire count trails the controller by several cycles
and is therefore not used for the drain queue. The controller counts the
stripes that the drain FIFO keeps, stepping on the last word of a stripe
unless the reset drops that word. The drain words and the SDRAM reset enter
the bridge through one register stage together, so the drain FIFO drops a
stripe's last word exactly when the controller does not count it, one cycle
later. Like the FIFO's write pointer, the count is
not cleared by the SDRAM reset, and the drain queue is replayed from it. Refresh
stops while sdram_clk is held, so pool data survive only as long as the
parts' retention allows.

A core reset loses frames that were already acknowledged to the sender and
writes that were partly placed, and their completions can no longer be
produced. The card therefore posts EV_CORE_RESET for each port after the
reset, which tells the host that all writes of that port without a
completion were aborted. Completions posted before the reset are not lost.
Each port accepts only a SYNC packet after a core
reset, so the sender must restart its stream and cannot continue it on state
the card no longer has. The ring is disabled by the reset, and the host must
register its regions and set up the ring again. Sequence numbers restart at
zero with the four EV_CORE_RESET events, and records posted before the reset
arrive ahead of them with their old numbers.

Records waiting for the host are discarded by a bridge reset rather than
kept for the host after the release. Completions and events are already in
the ring, where the host finds them below R_RING_PRODUCER by sequence number.
Read data and acknowledgements carry no sequence number, so a kept answer
could not be told apart from the answer to the repeated command. Discarding
also keeps the record path moving during a long bridge reset, because a
kept backlog would fill the record FIFO and stop completions from reaching
the ring.

The record FIFO and each channel's drain FIFO make a record, or a stripe of
64 words, visible to the bridge only once its last word has been written,
and the bridge begins one only when all its words are visible. A core reset
drops a record that the host unit was writing, and an SDRAM reset drops the
words of a stripe in progress, which the replay reads again. After a bridge
reset a drain FIFO takes words only from the first word of a stripe. A reset
of the core or SDRAM clock therefore leaves no record or stripe unfinished on
the pins, and only a bridge reset can cut one there.

Each stripe is paired with the request that the host unit passed to the
bridge when it issued the stripe read. A core or bridge reset discards these
requests, but stripe reads already in a channel queue are still served. The
bridge therefore discards every stripe that arrives after a bridge reset, or
after the assertion of a core reset, until the first request issued after
the release reaches it. The host unit issues no stripe read for 16,384 core
cycles (182 µs) after the release, so every older stripe has arrived by
then. Each channel queue holds at most 16 stripe reads, the whole
reservation of the drain FIFO. A stripe read waits for at most the 512
writes queued ahead of it, 38 µs at one row activation each, and the drain
token bucket serves 16 stripes in 16 x 5.12 µs = 82 µs, so the last older
stripe arrives within 120 µs.

8 Budgets
=========

8.1 Bandwidth
-------------

The wire cost of a frame is its payload plus 98 bytes (preamble and gap 20,
Ethernet 14, IPv4 20, UDP 8, transport header 32, FCS 4). The demand at line
rate on all four ports, with the host draining 100 MB/s, is given below for
the smallest and the largest writes of requirement 2.

====================================  ================  =================
item                                  256-byte writes   1,440-byte writes
====================================  ================  =================
frames per port                       353,107 /s        81,274 /s
payload per port                      90.4 MB/s         117.0 MB/s
payload, four ports                   361.6 MB/s        468.1 MB/s
completion ring writes                45.2 MB/s         10.4 MB/s
host drain                            100.0 MB/s        100.0 MB/s
SDRAM demand                          506.8 MB/s        578.5 MB/s
demand per channel                    253.4 MB/s        289.3 MB/s
capacity per channel at 70%           373.3 MB/s        373.3 MB/s
write path words                      55.1 M/s of 90    60.8 M/s of 90
bridge upstream                       148.3 MB/s        113.5 MB/s
====================================  ================  =================

The demand of 578.5 MB/s against 746.7 MB/s for both channels at 70% agrees
with the requirements' "about 570 against roughly 745". The write path words
include one extra word per unaligned write, two fences and four ring words
per write. The bridge figure adds 8 header bytes per 256-byte drain record to
the drain and the records. The per-channel figures assume the split of
section 4. Each port reads its buffer at 32 bits per core cycle, or
360 MB/s.

A port that has stalled, while the other three run at 1,440-byte line rate
and the drain takes its share, places at

   R = 746.7 - 3 x 117.0 - 100.0 - 10.4 = 285.2 MB/s

and catches up at 285.2 - 117.0 = 168.1 MB/s.

8.2 SDRAM efficiency
--------------------

The SDRAM figures assumed until the parts are chosen are those of a
133 MHz, CAS latency 3 grade of 256 Mb x16 SDR SDRAM. They are listed below,
rounded up to whole 7.5 ns cycles.

=========  =======  ======
parameter  value    cycles
=========  =======  ======
tCK        7.5 ns   1
CL                  3
tRCD       20 ns    3
tRP        20 ns    3
tRAS       44 ns    6
tRC        66 ns    9
tWR        15 ns    2
tRFC       66 ns    9
tREFI      7.8 µs   1,041
=========  =======  ======

The worst case puts all four ports, the ring and the drain in one bank on
different rows, so each run opens a row and no bank overlap hides the cost.
After the last data cycle of a run, PRECHARGE follows tWR later, ACTIVE tRP
later and the first WRITE tRCD later, which leaves 7 idle cycles before the
next run. tRAS and tRC are met by any run of one word or more. A 64-bit word
takes two data cycles. A refresh is charged tWR + tRP + tRFC + tRCD = 17
cycles. A walker read costs 12 cycles and splits a run, which costs 7 more.
Each drain stripe read opens a row and takes 64 data cycles.

Among writes of 256 bytes and more, the size with the most runs per byte is
258 bytes starting one byte before a stripe boundary, which makes runs of 1, 32 and 1 words. The load of
both channels together is given below in millions of cycles per second,
against 266.7 available.

===================  =========  =========  ==========
item                 256 bytes  258 bytes  1,440 bytes
===================  =========  =========  ==========
runs per write       2          3          7
words per write      33         34         181
placement writes     113.0      125.0      133.6
ring writes          21.2       21.1       4.9
drain reads          27.7       27.7       27.7
walker reads         3.4        3.4        4.3
refresh              4.4        4.4        4.4
total                169.6      181.5      174.9
busy                 63.6%      68.1%      65.6%
efficiency           76.6%      72.8%      83.3%
===================  =========  =========  ==========

The efficiency is the share of busy cycles that carry data. Its worst case is
72.8%, which meets the 70% of requirement 2.

8.3 Walk time
-------------

A walker read waits for the word in progress, a refresh that has fallen due
and at most one page-table write, because the host unit writes only into an
empty priority lane (section 6.4). It is not held behind writes of the main
queue. The bound for one read is built up below.

=========================================  ==========  ========
step                                       cycles      time
=========================================  ==========  ========
word in progress                           2 sdram     15.0 ns
refresh                                    17 sdram    127.5 ns
page-table write ahead                     9 sdram     67.5 ns
the read (row 7, data 2, CL 3)             12 sdram    90.0 ns
crossing to the channel                    2 core,     52.2 ns
                                           4 sdram
response crossing                          1 sdram,    51.9 ns
                                           4 core
walker step                                3 core      33.3 ns
one read                                                437.5 ns
=========================================  ==========  ========

A walk is two reads plus three core cycles to detect the miss and three to
fill and replay the lookup, 942 ns, so the bound is 0.94 µs. A demand walk
waits at most for the walk in progress, which may be a prefetch, and for one
demand walk of each other port, so it ends within 5 x 0.94 = 4.71 µs. This is
the four-port walk time.

The 9 cycles of the page-table write assume that the write is not held by the
order rule of section 6.4. When a write of the main queue shares its row hash,
the page-table write waits until that write is issued, and the walker read
behind it waits too. The bound therefore holds only while the host writes no
page-table entry during traffic.

The priority lane is served at a word boundary because a read that waited for
a whole run (71 cycles) would take 1.93 µs per walk and 9.66 µs for four
ports, which leaves too little of the latency budget for the backlog
(section 8.4). A prefetch waits only for demand walks and for the cache
lookup of its candidate. The lookups are made one at a time, and each takes at
most 14 core cycles. It needs a pipeline cycle without an engine request, and
one comes within five cycles, because an engine has one lookup outstanding and
asks again, or has it replayed, at least nine cycles after its last. While
the other ports stream sequentially on hits, as in requirement 2, no demand
walk waits, and a prefetch finishes within 4 x 14 core cycles + 0.94 µs =
1.56 µs of its offer.
A stream needs at least 11.4 µs to cross a 4 KB page, even at the 360 MB/s
buffer read rate, so it meets no demand miss while the prefetch finds a valid
entry.

8.4 Completion latency and admission limits
-------------------------------------------

The latency of requirement 4 runs from the last FCS byte at the RGMII pins to
the last word of the completion record at the bridge pins, while the bridge
accepts data, that is with TXE_N low throughout. The interface
specification, section 3.1, gives the bound when TXE_N rises in that time.
The fixed terms of the latency are listed below.

============================================  =========  ===============================================
term                                          time       basis
============================================  =========  ===============================================
receive and commit                            0.12 µs    8 rx_clk and 5 core_clk cycles
check and translation                         0.18 µs    16 core_clk cycles
channel behind drain reads and a refresh      1.19 µs    two stripe reads of 71 cycles, one refresh
last run and fences                           0.13 µs    crossings, tWR, posting
completion stage                              0.03 µs    the registered stage and the queue's choice
bridge                                        5.50 µs    crossing and head stage, one 66-word drain
                                                         record, 39 completions, 11 events and its
                                                         own 8 words (474 words), and one turn of
                                                         69 cycles toward the host
fixed total F                                 7.15 µs
============================================  =========  ===============================================

Two drain reads are counted because one may have started in idle time and the
bucket may hold a second. A completed write waits in its engine's fence list
(eight entries) and completion register, in the host region's completion
stage and in the completion queue's register. An engine counts its writes
as held until their completions are posted, and it closes no further write
while it holds ten, so 39 can be ahead of the last one. Events are posted ahead of
completions, and at most eleven can wait (eight in the event queue, one from
each table and one host event). The bridge turns toward the host at most once
per 512 words sent, so a host that sends commands without pause delays the
474 words by one 64-word burst and its turnarounds.

When four 1,440-byte frames on hits end together, their 4 x 1,448 bytes of
words and 128 bytes of records are written at 746.7 - 100 = 646.7 MB/s in
9.15 µs, for a latency of 16.3 µs.

A hit write of L bytes admitted behind a backlog of b bytes and p pages ahead
has a latency of at most

   F + L / R + max(0, b / R + p x 4.71 µs - t_frame)

where t_frame is the time from its header to its last byte, during which the
backlog is placed. The worst case is the smallest write, for which L / R and
t_frame vanish, so b / R + p x 4.71 µs must stay within 20 - 7.15 = 12.9 µs.
Admission gives p <= R_WALK_LIMIT - 1 and b < R_BACKLOG_LIMIT. The choices are
listed below.

===========  ===========  =========================  ====================
walk limit   walks ahead  time left for the backlog  largest backlog limit
===========  ===========  =========================  ====================
1            0 µs         12.85 µs                   3,664 bytes
2            4.71 µs      8.14 µs                    2,321 bytes
3            9.42 µs      3.43 µs                    978 bytes
===========  ===========  =========================  ====================

A walk limit of 1 refuses each frame behind a waiting frame that enters a new
page, which is about one frame in three of a 1,440-byte stream, so line rate
would be lost to RNR replays. A walk limit of 3 allows a backlog of only
978 bytes, less than one full frame. The defaults are therefore a walk
limit of 2 and a backlog limit of 2,304 bytes. They give a worst latency of
19.9 µs, and a stall of (2,304 - 1,440) / 117.0 MB/s = 7.4 µs at line rate
before an RNR, which covers one four-port walk and a half. The terms above
are each a worst case, so no further margin is kept.

Writes of 1,440 bytes that do not follow each other in VA cross a page in
about 35% of frames, and a frame that enters a new page and crosses into
the next touches two pages. The next header is judged about 0.7 µs after
such a frame ends, while it still waits with up to 1,440 bytes of backlog.
Counted as two pages ahead, it would need walks of 9.42 µs and leave only
978 bytes for the backlog, so no pair of limits would meet requirements 2
and 4. The first page stops counting once its lookup has been answered
(section 6.1), so on hits the frame behind it finds one page ahead and is
admitted, and a frame whose first page still waits for a walk keeps both
pages counted, which the bound above covers.

The defaults were 2,944 bytes and 2 pages until the registered stages between
the core and the host unit were added, which made the walk and completion
paths longer and let each engine hold one completed write more, and
until the bound counted the events and the host's command bursts that can go
ahead of a completion record. With those terms the old defaults give 22.0 µs.

Earlier figures of 3.6 KB and 3 pages were based on a stalled rate of
295.6 MB/s that left out the ring writes, on 3.9 µs of fixed terms that left
out the drain share and the record queue, and on no walks ahead of the frame.
With those limits the bound above gives 26.6 µs, which misses requirement 4.
Raising either limit by register trades latency for fewer RNR replays.

8.5 Abort time
--------------

The abort time of requirement 3 runs from the first indication at the card's
pins to the last aborted record at the bridge pins. Its terms are listed
below for the slowest detection, a clock out of frequency, which needs up to
two 16 µs windows.

=====================================  ==========  ===========  ============================
term                                   one port    four ports   basis
=====================================  ==========  ===========  ============================
detection                              32.0 µs     32.0 µs      two windows and synchronizer
piece in flight                        5.08 µs     8.96 µs      1,448 bytes at R, or four
                                                                pieces at 646.7 MB/s
fences                                 0.13 µs     0.13 µs      as in section 8.4
EV_PORT_LOST and 32 aborted records    2.88 µs     10.56 µs     264 words per port, other
                                                                ports' records first
drain record and crossing              0.72 µs     0.72 µs      66 words and crossing
total                                  40.8 µs     52.4 µs
=====================================  ==========  ===========  ============================

A stopped clock or a PHY interrupt is detected within 1.05 µs, which gives
9.8 µs for one port and 21.4 µs for four. All cases are within 100 µs. The
figures assume that the ring has room for the aborted records.

8.6 Commit and invalidate time
------------------------------

The sweep visits 8,192 entries at one per core cycle, and its pipeline adds
8 cycles, so it takes 8,200 cycles or 91.1 µs. On an idle card the
acknowledgement of a commit or invalidate follows its execution by 91.1 µs
plus the host fence of step 1, and the card executes up to 10,975 commits
and invalidates per second. Amid traffic the acknowledgement can wait
further for the packet each engine holds (section 6.6), at most the latency
bound of section 8.4.

8.7 Resources
-------------

The units and their resources, which are the requirements' estimates, are
listed below. They guide the floorplan and are neither padded nor cut.

=================================================  =====  =======  ====  =============================
unit                                               count  LUTs     EBRs  mapping of RAMs
=================================================  =====  =======  ====  =============================
RGMII MAC, FIFOs and counters                      4      8,000    0
transport receiver, CRC, ACK and NAK               4      6,000    0
placement engine: check, split, byte rotator       4      14,000   0
region table, 4,096 x 144                          1      2,000    32    1,024 x 18, 4 deep, 8 wide
translation cache, 8,192 x 72, and walker          1      5,000    32    2,048 x 9, 4 deep, 8 wide
SDRAM controller with write combining              2      5,000    8     4 per channel
receive buffer, 4,096 x 36                         4      2,400    32    2,048 x 9, 2 deep, 4 wide
bridge, register bus, completion queue, drain      1      4,500    8     record, drain and command
                                                                         FIFOs
clocks, resets, link supervision, statistics       1      1,500    0
total                                                     48,400   112
=================================================  =====  =======  ====  =============================

The LUT and EBR figures are totals over the instances. The device has
83,640 LUTs and 208 EBRs, so the design fills 57.9% of the LUTs and 53.8% of
the EBRs.

The region counters of section 6.8 may grow the region table unit by at most
200 LUTs and 3 EBRs, and the host unit by at most 450 LUTs and no EBR, which
is a tenth of the requirements' figures for those units. Each unit is
measured out of context on the same flow before and after, and must still
meet its out-of-context clocks.

8.8 Region counter rates
------------------------

Updates are most frequent with one-byte writes, one frame each. Such a frame
has 8 bytes of preamble and SFD, 14 of Ethernet header, 20 of IPv4, 8 of
UDP, 32 of transport header, 1 of payload and 4 of FCS, 87 bytes in all.
From destination address to FCS it has 79 bytes, so it needs no padding to
the 64-byte minimum. With the 12-byte gap it takes 99 bytes of the wire, so a
port carries 125 MB/s / 99 = 1.26 M frames per second, and four ports give
5.05 M completions per second, each with one update.

A host recovers the growth of a counter from two readings as their
difference modulo the counter's size, which is exact while the counter grows
by less than its size between the readings. The longest intervals are listed
below. The byte counter cannot grow faster than the payload admitted, whose
largest rate is that of 1,440-byte writes on four ports (section 8.1).

=================  =====  ===========  ===================================
counter            bits   worst rate   longest interval between readings
=================  =====  ===========  ===================================
violations         32     5.05 M/s     2^32 / 5.05 M/s = 850 s
stale keys         32     5.05 M/s     850 s
bytes              48     468.1 MB/s   2^48 / 468.1 MB/s = 601,000 s
                                       (6.9 days)
=================  =====  ===========  ===================================

A request occupies the link for N = 9 core cycles. Its answer reaches the
host unit 8 cycles after the send, through two link registers each way and
four cycles of read-modify-write in the counter block, and the next request
can be sent in the cycle after. The link therefore carries one update per 9
cycles, 10 M per second at 90 MHz, which is 1.98 times the worst rate. The
completion queue has the same limit, because a record takes a start cycle
and eight word cycles.

An update never delays a record. It is sent in the cycle its completion
starts, and the next request can be sent in the cycle in which the next
record can start. A snapshot, a read of R_STALE_KEYS or a commit holds the
start of counted completions for at most N cycles. A commit sends its
request as its acknowledgement starts, which happens only when no counted
completion waits. A snapshot or stale-key read is sent only in a cycle in
which no completion starts, and it finishes only when its answer record
starts, which waits for the completions. While completions wait without a
break, at most two holds therefore fall on them, that of a commit which
began the wait and that of one snapshot or stale-key read. The answer of
another register read (three cycles) can start inside the commit's hold. A
completion is delayed by at most 2 x 9 + 3 = 21 core cycles (0.23 µs).

The hold fits into the bridge term of section 8.4. That term allows 5.50 µs
for the 39 completions, 11 events and drain record ahead of a completion and
for the completion itself. The queue emits the 51 records in
51 x 9 = 459 core cycles (5.10 µs). With the holds (0.23 µs), the crossing
and head stage (0.07 µs) and the completion's eight words at the pins
(0.08 µs), the record reaches the pins within 5.48 µs. The worst latency of
19.9 µs, and with it requirement 4, is therefore unchanged.
