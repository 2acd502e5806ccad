=================
Pin and bank plan
=================

1 Device and edges
==================

The card uses the LFE5U-85F, speed grade 8, in the CABGA554 package. The
package bonds 259 user I/O in eight banks, and the card uses 226 of them.
Package balls, banks and pin functions are taken from the Trellis database of
the LFE5U-85F. ``scripts/gen_pinout.py`` holds the assignment and writes both
``constraints/atbara.lpf`` and the bank tables of section 9.
``scripts/check_lpf.py`` checks the LPF against the database.

Each interface takes one edge of the die, as the following table shows. The
bridge is the exception, for the reason given in section 2.

======  =====  =====  ====  ========================================================  =====
edge    banks  balls  used  interfaces                                                VCCIO
======  =====  =====  ====  ========================================================  =====
top     0, 1   72     63    four RGMII ports, PHY management, two 25 MHz refs         2.5 V
left    7, 6   80     76    SDRAM channel A, 25 MHz ref, bridge DATA[31:16], BE[3:2]  3.3 V
right   2, 3   80     74    SDRAM channel B, bridge CLK, DATA[15:0]                   3.3 V
bottom  4      14     13    bridge flags, strobes, BE[1:0], controls, board reset     3.3 V
bottom  8      13     0     SPI configuration flash                                   3.3 V
total          259    226
======  =====  =====  ====  ========================================================  =====

2 Bridge arithmetic
===================

The specification asks for the bridge to take the last side alone, with about
220 of the 259 I/O in use. The bottom edge bonds only 27 balls, and 13 of them
form bank 8, which carries the configuration flash. The package is the
external figure, so it is kept, and the bridge is spread over the spare balls
of three banks.

The bridge needs 48 balls: CLK, DATA[31:0], BE[3:0], TXE_N, RXF_N, WR_N, RD_N,
OE_N, the controls RESET_N, SIWU_N, WAKEUP_N, GPIO0 and GPIO1, and the board
reset. They are placed as the following table shows.

============  ==============================================  ==========  ====  =====
bank          bridge signals                                  free balls  used  spare
============  ==============================================  ==========  ====  =====
4             flags, strobes, BE[1:0], controls, board reset  14          13    1
3, lower end  CLK (W25), DATA[15:0]                           22          17    5
6, lower end  DATA[31:16], BE[3:2]                            21          18    3
total                                                         57          48    9
============  ==============================================  ==========  ====  =====

The free balls of banks 3 and 6 are what the SDRAM channels leave. Each side
bonds 80 balls, a channel takes 57, and two more go to the clock input at the
bottom corner (W25 or W2) and to its complement ball, which is left unused.

Every bridge data, byte-enable, flag and strobe ball is registered in its own
I/O cell on ``bridge_clk``, which reaches every I/O cell on a primary clock
net. The pin-to-register delay is therefore the same in all three banks, and
the distance between the two bottom corners does not enter the bridge timing.

3 Clock inputs
==============

Every clock enters on a dedicated clock ball, as listed in the following table.

==========  ====  =============  ====  =========  ===================
signal      ball  function       bank  frequency  destination
==========  ====  =============  ====  =========  ===================
ref_clk_ul  A2    ULC_GPLL1T_IN  0     25 MHz     PLL UL (tx_clk)
ref_clk_ur  A24   URC_GPLL1T_IN  1     25 MHz     PLL UR (core_clk)
ref_clk_ll  W2    LLC_GPLL0T_IN  6     25 MHz     PLL LL (sdram_clk)
ft_clk      W25   LRC_GPLL0T_IN  3     100 MHz    PLL LR (bridge_clk)
rgmii0_rxc  E11   PCLKT0_1       0     125 MHz    primary clock net
rgmii1_rxc  A12   PCLKT0_0       0     125 MHz    primary clock net
rgmii2_rxc  E13   PCLKT1_1       1     125 MHz    primary clock net
rgmii3_rxc  D13   PCLKT1_0       1     125 MHz    primary clock net
==========  ====  =============  ====  =========  ===================

The complement ball of each of these pairs (A3, A25, W3, W24, D11, A13, E14
and D14) carries no signal. All clock inputs are single ended, so the
complement balls could carry other signals, but they are kept free so that a
clock can be made differential later without moving anything else.

One board oscillator feeds A2, A24 and W2 through a fan-out buffer. The buffer
must drive 2.5 V levels into A2 and A24 (banks 0 and 1) and 3.3 V levels into
W2.

4 RGMII ports and PHY management
================================

Each port's RX_CTL and RXD[3:0] balls sit next to its RXC ball, and its six
transmit balls follow in the same bank. The groups are listed in the following
table.

====  ===  =======================  ============================  ====  =====  =======
port  RXC  RX_CTL, RXD[3:0]         TXC, TX_CTL, TXD[3:0]         MDIO  INT_N  RESET_N
====  ===  =======================  ============================  ====  =====  =======
0     E11  C10, D10, E10, C9, D9    A6, A5, B6, C6, D6, E6        A4    B4     C21
1     A12  C11, B11, A11, A10, B10  E8, D8, C8, B8, A9, A8        C5    D5     D21
2     E13  C14, B13, B14, A14, A15  A17, B17, C17, D17, E17, C18  A19   A21    E21
3     D13  D16, E16, B16, C16, A16  D18, E19, D19, C19, B19, A18  A22   B21    C22
====  ===  =======================  ============================  ====  =====  =======

The shared MDC is on C13, near the middle of the top edge. Bank 0 has room
only for the RGMII groups of ports 0 and 1 and their MDIO and INT_N balls, so
all four PHY resets are placed together in bank 1.

The PHYs must be strapped with both their receive and their transmit clock
delay on, because the card drives TXC in line with its data (clock and reset
plan, section 3). MDIO and INT_N are open drain and need board pull-ups. The
internal pull-ups only keep the nets defined. PHY_RESET_N has an internal
pull-down and needs a board pull-down as well, so that the PHYs stay in reset
while the FPGA configures.

5 SDRAM channels
================

Each channel serves two 256 Mb x16 parts. Along its edge from the top corner
down, a channel places DQ[15:0] and DQM[1:0] of the low part, then CLK, CKE,
CS_N, RAS_N, CAS_N, WE_N, BA[1:0] and A[12:0], then DQM[3:2] and DQ[31:16] of
the high part. Channel A takes all of bank 7 and the upper 25 balls of bank 6,
and channel B mirrors it in banks 2 and 3.

6 I/O standards
===============

The electrical settings are grouped in the following table.

===================================  ========  =======  ====  ====  ==============
signals                              standard  drive    slew  pull  note
===================================  ========  =======  ====  ====  ==============
ref_clk_ul, ref_clk_ur               LVCMOS25                 NONE
ref_clk_ll, ft_clk                   LVCMOS33                 NONE
RGMII RXC, RX_CTL, RXD               LVCMOS25                 NONE
RGMII TXC, TX_CTL, TXD               LVCMOS25  default  FAST  NONE
phy_mdc                              LVCMOS25  default  SLOW  NONE
phy_mdio                             LVCMOS25  default  SLOW  UP    open drain
phy_reset_n                          LVCMOS25  default  SLOW  DOWN
phy_int_n                            LVCMOS25                 UP    open drain
SDRAM CLK                            LVCMOS33  12 mA    FAST  NONE  two loads
SDRAM CKE, CS_N, RAS_N, CAS_N, WE_N  LVCMOS33  8 mA     FAST  NONE  two loads
SDRAM BA, A                          LVCMOS33  8 mA     FAST  NONE  two loads
SDRAM DQM, DQ                        LVCMOS33  8 mA     FAST  NONE
ft_data, ft_be                       LVCMOS33  8 mA     FAST  UP    bus idles high
ft_wr_n, ft_rd_n, ft_oe_n            LVCMOS33  8 mA     FAST  NONE
ft_txe_n, ft_rxf_n                   LVCMOS33                 UP
ft_reset_n                           LVCMOS33  4 mA     SLOW  DOWN
ft_siwu_n                            LVCMOS33  4 mA     SLOW  NONE
ft_wakeup_n, ft_gpio                 LVCMOS33  4 mA     SLOW  UP
board_reset_n                        LVCMOS33                 UP
===================================  ========  =======  ====  ====  ==============

Trellis can program the drive strength of 3.3 V outputs only. nextpnr warns
("DRIVE can only be set on 3V3 IO pins") and ignores a DRIVE setting on a
2.5 V output, so the LPF gives none, and the 2.5 V outputs keep the drive that
the bitstream leaves at its default. Signal-integrity work on the RGMII and
MDC nets must use that default LVCMOS25 drive.

7 I/O cells
===========

Every synchronous interface is registered in its I/O cells. The cells of each
module are listed in the following table.

===========  ========================  ===========================================  ==========
module       balls                     cells                                        clock
===========  ========================  ===========================================  ==========
rgmii_rx_io  RX_CTL, RXD[3:0]          DELAYG, IDDRX1F                              rx_clk[n]
rgmii_tx_io  TX_CTL, TXD[3:0]          ODDRX1F                                      tx_clk
rgmii_tx_io  TXC                       ODDRX1F with constant 1, 0                   tx_clk   
sdram_io     CKE, A, BA, DQM           OFS1P3DX                                     sdram_clk
sdram_io     CS_N, RAS_N, CAS_N, WE_N  OFS1P3BX                                     sdram_clk
sdram_io     DQ                        OFS1P3DX, OFS1P3BX (tristate), IFS1P3DX, BB  sdram_clk
sdram_io     CLK                       ODDRX1F with constant 0, 1                   sdram_clk
bridge_io    DATA, BE                  OFS1P3DX, OFS1P3BX (tristate), IFS1P3DX, BB  bridge_clk
bridge_io    WR_N, RD_N, OE_N, SIWU_N  OFS1P3BX                                     bridge_clk
bridge_io    TXE_N, RXF_N              IFS1P3BX                                     bridge_clk
bridge_io    WAKEUP_N, GPIO            BB, then cdc_sync                            bridge_clk
bridge_io    RESET_N                   none (output buffer only)
===========  ========================  ===========================================  ==========

synth_ecp5 maps each IFS1P3DX, IFS1P3BX, OFS1P3DX and OFS1P3BX to a TRELLIS_FF
that carries the ``syn_useioff`` attribute. nextpnr packs every such
flip-flop into the IOLOGIC of its ball, or stops with an error. A plain
register with the same attribute is packed in the same way, but a register
without it stays in the fabric even when it drives a ball directly. The
output, tristate and input registers of one DQ or DATA ball share one IOLOGIC,
so they must use the same clock, clock enable and reset. All of them run
free, with SP tied high, and take their power-up value from the global set
and reset at configuration. The SDRAM command strobes and the bridge strobes
therefore come up inactive, CKE comes up low, and both buses come up
released. The SDRAM registers have no reset. The bridge registers take
bridge_rst on their set or reset input, which returns them to the same
values while the bridge domain is in reset.

The core side of each module is timed as follows.

* ``sdram_io`` and ``bridge_io`` outputs are registered at the clock edge at
  which the core presents them, and appear at the balls one clock-to-pad delay
  later. Inputs are registered at the balls, so a value present at the balls
  at one edge is available to the core after that edge.
* ``dq_oe`` and ``data_oe`` take effect at the same edge as the data they
  enable.
* ``rgmii_rx_io`` presents the rising-edge nibble on ``gmii_rxd[3:0]`` and the
  following falling-edge nibble on ``gmii_rxd[7:4]``, one RXC cycle after the
  falling edge. ``gmii_rx_er`` is the exclusive or of the two RX_CTL samples.
* ``rgmii_tx_io`` sends ``gmii_txd[3:0]`` after the rising edge and
  ``gmii_txd[7:4]`` after the falling edge of the tx_clk cycle in which they
  are taken.
* ``bridge_io`` leaves ``ft_reset_n`` unregistered. The bridge's RESET_N
  must never be driven from the bridge domain, because ft_clk runs only while
  the bridge is out of reset.

8 Checks
========

``scripts/test_check_lpf.sh`` first confirms that the LPF and the tables of
section 9 match ``scripts/gen_pinout.py``, then runs the checker on the
committed LPF and on the cases in ``tests/cases/lpf``. The checker reads the
ports from ``rtl/top/atbara_top.sv`` when that file exists, and from the pin
plan otherwise. It fails on an unknown or doubly used ball, a port without a
ball or I/O standard, a constraint on a name that is not a port, an I/O
standard that does not match its bank's VCCIO, a clock off its dedicated ball,
a signal on the complement ball of a clock input, a clock input without a
frequency, a ball in bank 8, an illegal DRIVE, SLEWRATE or PULLMODE, a DRIVE
on a 2.5 V output, a 3.3 V output without DRIVE, and any statement it cannot
read. A missing package database, LPF or port list is a failure, never a
pass. Each fault kind has its own case, and every case must fail with its own
message.

nextpnr-ecp5 was run on a pin-level top level that instantiates
``clock_gen``, both ``sdram_io``, ``bridge_io`` and four pairs of RGMII cells,
with the committed LPF and no option that allows unconstrained I/O. It printed
no warning. It placed the four PLLs at the sites of their input balls,
derived tx_clk, core_clk, sdram_clk and bridge_clk from the input
constraints, and used 148 IOLOGIC and 51 SIOLOGIC cells and nine global
clocks. nextpnr ignores BANK statements, and it silently drops a LOCATE or
IOBUF statement that names no cell, which is why the checker rejects such
names. nextpnr does not analyse I/O timing, so the budgets in the clock and
reset plan rest on assumed figures until part and board data replace them.

9 Bank tables
=============

.. BEGIN GENERATED PIN TABLES (written by scripts/gen_pinout.py, do not edit)

9.1 Bank usage
--------------

The bonded balls of each bank and their use are counted in the following table.

=====  ======  =====  =====  ====  ========  =====
bank   side    VCCIO  balls  used  reserved  spare
=====  ======  =====  =====  ====  ========  =====
0      top     2.5 V  32     29    3         0
1      top     2.5 V  40     34    3         3
2      right   3.3 V  32     32    0         0
3      right   3.3 V  48     42    1         5
4      bottom  3.3 V  14     13    0         1
6      left    3.3 V  48     44    1         3
7      left    3.3 V  32     32    0         0
8      bottom  3.3 V  13     0     13        0
total                 259    226   21        12
=====  ======  =====  =====  ====  ========  =====

9.2 Bank 0, top, 2.5 V
----------------------

The balls of bank 0 are listed in die order in the following table.

====  ==========================  =====  ========  =====  ====  ====  =============
ball  signal                      dir    standard  drive  slew  pull  function
====  ==========================  =====  ========  =====  ====  ====  =============
A2    ref_clk_ul                  in     LVCMOS25               NONE  ULC_GPLL1T_IN
A3    (complement of ref_clk_ul)                                      ULC_GPLL1C_IN
B4    phy_int_n[0]                in     LVCMOS25               UP
A4    phy_mdio[0]                 inout  LVCMOS25         SLOW  UP
D5    phy_int_n[1]                in     LVCMOS25               UP
C5    phy_mdio[1]                 inout  LVCMOS25         SLOW  UP
E6    rgmii0_txd[3]               out    LVCMOS25         FAST  NONE
D6    rgmii0_txd[2]               out    LVCMOS25         FAST  NONE
C6    rgmii0_txd[1]               out    LVCMOS25         FAST  NONE
B6    rgmii0_txd[0]               out    LVCMOS25         FAST  NONE
A5    rgmii0_tx_ctl               out    LVCMOS25         FAST  NONE
A6    rgmii0_txc                  out    LVCMOS25         FAST  NONE
A8    rgmii1_txd[3]               out    LVCMOS25         FAST  NONE
A9    rgmii1_txd[2]               out    LVCMOS25         FAST  NONE
B8    rgmii1_txd[1]               out    LVCMOS25         FAST  NONE
C8    rgmii1_txd[0]               out    LVCMOS25         FAST  NONE
E8    rgmii1_txc                  out    LVCMOS25         FAST  NONE
D8    rgmii1_tx_ctl               out    LVCMOS25         FAST  NONE
D9    rgmii0_rxd[3]               in     LVCMOS25               NONE
C9    rgmii0_rxd[2]               in     LVCMOS25               NONE
E10   rgmii0_rxd[1]               in     LVCMOS25               NONE
D10   rgmii0_rxd[0]               in     LVCMOS25               NONE
C10   rgmii0_rx_ctl               in     LVCMOS25               NONE
B10   rgmii1_rxd[3]               in     LVCMOS25               NONE
A10   rgmii1_rxd[2]               in     LVCMOS25               NONE
A11   rgmii1_rxd[1]               in     LVCMOS25               NONE
C11   rgmii1_rx_ctl               in     LVCMOS25               NONE  GR_PCLK0_1
B11   rgmii1_rxd[0]               in     LVCMOS25               NONE  GR_PCLK0_0
E11   rgmii0_rxc                  in     LVCMOS25               NONE  PCLKT0_1
D11   (complement of rgmii0_rxc)                                      PCLKC0_1
A12   rgmii1_rxc                  in     LVCMOS25               NONE  PCLKT0_0
A13   (complement of rgmii1_rxc)                                      PCLKC0_0
====  ==========================  =====  ========  =====  ====  ====  =============

9.3 Bank 1, top, 2.5 V
----------------------

The balls of bank 1 are listed in die order in the following table.

====  ==========================  =====  ========  =====  ====  ====  =============
ball  signal                      dir    standard  drive  slew  pull  function
====  ==========================  =====  ========  =====  ====  ====  =============
E13   rgmii2_rxc                  in     LVCMOS25               NONE  PCLKT1_1
E14   (complement of rgmii2_rxc)                                      PCLKC1_1
D13   rgmii3_rxc                  in     LVCMOS25               NONE  PCLKT1_0
D14   (complement of rgmii3_rxc)                                      PCLKC1_0
C13   phy_mdc                     out    LVCMOS25         SLOW  NONE  GR_PCLK1_0
C14   rgmii2_rx_ctl               in     LVCMOS25               NONE  GR_PCLK1_1
B13   rgmii2_rxd[0]               in     LVCMOS25               NONE
B14   rgmii2_rxd[1]               in     LVCMOS25               NONE
A14   rgmii2_rxd[2]               in     LVCMOS25               NONE
A15   rgmii2_rxd[3]               in     LVCMOS25               NONE
D16   rgmii3_rx_ctl               in     LVCMOS25               NONE
E16   rgmii3_rxd[0]               in     LVCMOS25               NONE
B16   rgmii3_rxd[1]               in     LVCMOS25               NONE
C16   rgmii3_rxd[2]               in     LVCMOS25               NONE
A16   rgmii3_rxd[3]               in     LVCMOS25               NONE
A17   rgmii2_txc                  out    LVCMOS25         FAST  NONE
B17   rgmii2_tx_ctl               out    LVCMOS25         FAST  NONE
C17   rgmii2_txd[0]               out    LVCMOS25         FAST  NONE
D17   rgmii2_txd[1]               out    LVCMOS25         FAST  NONE
E17   rgmii2_txd[2]               out    LVCMOS25         FAST  NONE
C18   rgmii2_txd[3]               out    LVCMOS25         FAST  NONE
D18   rgmii3_txc                  out    LVCMOS25         FAST  NONE
E19   rgmii3_tx_ctl               out    LVCMOS25         FAST  NONE
D19   rgmii3_txd[0]               out    LVCMOS25         FAST  NONE
C19   rgmii3_txd[1]               out    LVCMOS25         FAST  NONE
B19   rgmii3_txd[2]               out    LVCMOS25         FAST  NONE
A18   rgmii3_txd[3]               out    LVCMOS25         FAST  NONE
A19   phy_mdio[2]                 inout  LVCMOS25         SLOW  UP
A21   phy_int_n[2]                in     LVCMOS25               UP
A22   phy_mdio[3]                 inout  LVCMOS25         SLOW  UP
B21   phy_int_n[3]                in     LVCMOS25               UP
C21   phy_reset_n[0]              out    LVCMOS25         SLOW  DOWN
D21   phy_reset_n[1]              out    LVCMOS25         SLOW  DOWN
E21   phy_reset_n[2]              out    LVCMOS25         SLOW  DOWN
C22   phy_reset_n[3]              out    LVCMOS25         SLOW  DOWN
D22   (spare)
A23   (spare)
B23   (spare)
A24   ref_clk_ur                  in     LVCMOS25               NONE  URC_GPLL1T_IN
A25   (complement of ref_clk_ur)                                      URC_GPLL1C_IN
====  ==========================  =====  ========  =====  ====  ====  =============

9.4 Bank 2, right, 3.3 V
------------------------

The balls of bank 2 are listed in die order in the following table.

====  ==========  =====  ========  =====  ====  ====  =============
ball  signal      dir    standard  drive  slew  pull  function
====  ==========  =====  ========  =====  ====  ====  =============
C25   sdb_dq[0]   inout  LVCMOS33  8      FAST  NONE  URC_GPLL0T_IN
C26   sdb_dq[1]   inout  LVCMOS33  8      FAST  NONE  URC_GPLL0C_IN
C23   sdb_dq[2]   inout  LVCMOS33  8      FAST  NONE
C24   sdb_dq[3]   inout  LVCMOS33  8      FAST  NONE
D23   sdb_dq[4]   inout  LVCMOS33  8      FAST  NONE
D24   sdb_dq[5]   inout  LVCMOS33  8      FAST  NONE
B26   sdb_dq[6]   inout  LVCMOS33  8      FAST  NONE
B24   sdb_dq[7]   inout  LVCMOS33  8      FAST  NONE
D25   sdb_dq[8]   inout  LVCMOS33  8      FAST  NONE
E26   sdb_dq[9]   inout  LVCMOS33  8      FAST  NONE
E24   sdb_dq[10]  inout  LVCMOS33  8      FAST  NONE
D26   sdb_dq[11]  inout  LVCMOS33  8      FAST  NONE
F25   sdb_dq[12]  inout  LVCMOS33  8      FAST  NONE
F26   sdb_dq[13]  inout  LVCMOS33  8      FAST  NONE
E23   sdb_dq[14]  inout  LVCMOS33  8      FAST  NONE
F24   sdb_dq[15]  inout  LVCMOS33  8      FAST  NONE
F22   sdb_dqm[0]  out    LVCMOS33  8      FAST  NONE
F23   sdb_dqm[1]  out    LVCMOS33  8      FAST  NONE
H22   sdb_clk     out    LVCMOS33  12     FAST  NONE  VREF1_2
H21   sdb_cke     out    LVCMOS33  8      FAST  NONE
J21   sdb_cs_n    out    LVCMOS33  8      FAST  NONE
K21   sdb_ras_n   out    LVCMOS33  8      FAST  NONE
H23   sdb_cas_n   out    LVCMOS33  8      FAST  NONE
L22   sdb_we_n    out    LVCMOS33  8      FAST  NONE
K22   sdb_ba[0]   out    LVCMOS33  8      FAST  NONE  GR_PCLK2_1
J23   sdb_ba[1]   out    LVCMOS33  8      FAST  NONE
M21   sdb_a[0]    out    LVCMOS33  8      FAST  NONE  GR_PCLK2_0
M23   sdb_a[1]    out    LVCMOS33  8      FAST  NONE
K23   sdb_a[2]    out    LVCMOS33  8      FAST  NONE  PCLKT2_1
L23   sdb_a[3]    out    LVCMOS33  8      FAST  NONE  PCLKC2_1
N21   sdb_a[4]    out    LVCMOS33  8      FAST  NONE  PCLKT2_0
N22   sdb_a[5]    out    LVCMOS33  8      FAST  NONE  PCLKC2_0
====  ==========  =====  ========  =====  ====  ====  =============

9.5 Bank 3, right, 3.3 V
------------------------

The balls of bank 3 are listed in die order in the following table.

====  ======================  =====  ========  =====  ====  ====  =============
ball  signal                  dir    standard  drive  slew  pull  function
====  ======================  =====  ========  =====  ====  ====  =============
H24   sdb_a[6]                out    LVCMOS33  8      FAST  NONE  PCLKT3_1
J24   sdb_a[7]                out    LVCMOS33  8      FAST  NONE  PCLKC3_1
H25   sdb_a[8]                out    LVCMOS33  8      FAST  NONE  PCLKT3_0
H26   sdb_a[9]                out    LVCMOS33  8      FAST  NONE  PCLKC3_0
K25   sdb_a[10]               out    LVCMOS33  8      FAST  NONE  GR_PCLK3_0
J26   sdb_a[11]               out    LVCMOS33  8      FAST  NONE
K24   sdb_a[12]               out    LVCMOS33  8      FAST  NONE  GR_PCLK3_1
L24   sdb_dqm[2]              out    LVCMOS33  8      FAST  NONE
L25   sdb_dqm[3]              out    LVCMOS33  8      FAST  NONE
M26   sdb_dq[16]              inout  LVCMOS33  8      FAST  NONE
K26   sdb_dq[17]              inout  LVCMOS33  8      FAST  NONE
L26   sdb_dq[18]              inout  LVCMOS33  8      FAST  NONE
N26   sdb_dq[19]              inout  LVCMOS33  8      FAST  NONE
N25   sdb_dq[20]              inout  LVCMOS33  8      FAST  NONE  VREF1_3
N24   sdb_dq[21]              inout  LVCMOS33  8      FAST  NONE
M24   sdb_dq[22]              inout  LVCMOS33  8      FAST  NONE
P23   sdb_dq[23]              inout  LVCMOS33  8      FAST  NONE
P22   sdb_dq[24]              inout  LVCMOS33  8      FAST  NONE
P21   sdb_dq[25]              inout  LVCMOS33  8      FAST  NONE
N23   sdb_dq[26]              inout  LVCMOS33  8      FAST  NONE
R23   sdb_dq[27]              inout  LVCMOS33  8      FAST  NONE
T22   sdb_dq[28]              inout  LVCMOS33  8      FAST  NONE
R21   sdb_dq[29]              inout  LVCMOS33  8      FAST  NONE
T23   sdb_dq[30]              inout  LVCMOS33  8      FAST  NONE
V23   sdb_dq[31]              inout  LVCMOS33  8      FAST  NONE
U22   (spare)
U21   (spare)
U23   (spare)
W23   (spare)
V21   (spare)
W22   ft_data[15]             inout  LVCMOS33  8      FAST  UP
W21   ft_data[14]             inout  LVCMOS33  8      FAST  UP
T24   ft_data[13]             inout  LVCMOS33  8      FAST  UP
U24   ft_data[12]             inout  LVCMOS33  8      FAST  UP
R24   ft_data[11]             inout  LVCMOS33  8      FAST  UP
P24   ft_data[10]             inout  LVCMOS33  8      FAST  UP
P25   ft_data[9]              inout  LVCMOS33  8      FAST  UP
P26   ft_data[8]              inout  LVCMOS33  8      FAST  UP
T25   ft_data[7]              inout  LVCMOS33  8      FAST  UP
R26   ft_data[6]              inout  LVCMOS33  8      FAST  UP
V26   ft_data[5]              inout  LVCMOS33  8      FAST  UP
U25   ft_data[4]              inout  LVCMOS33  8      FAST  UP
U26   ft_data[3]              inout  LVCMOS33  8      FAST  UP
T26   ft_data[2]              inout  LVCMOS33  8      FAST  UP
V24   ft_data[1]              inout  LVCMOS33  8      FAST  UP
W26   ft_data[0]              inout  LVCMOS33  8      FAST  UP
W25   ft_clk                  in     LVCMOS33               NONE  LRC_GPLL0T_IN
W24   (complement of ft_clk)                                      LRC_GPLL0C_IN
====  ======================  =====  ========  =====  ====  ====  =============

9.6 Bank 4, bottom, 3.3 V
-------------------------

The balls of bank 4 are listed in die order in the following table.

====  =============  =====  ========  =====  ====  ====  ========
ball  signal         dir    standard  drive  slew  pull  function
====  =============  =====  ========  =====  ====  ====  ========
AA22  (spare)
AA23  board_reset_n  in     LVCMOS33               UP
AB24  ft_gpio[1]     inout  LVCMOS33  4      SLOW  UP
AA24  ft_gpio[0]     inout  LVCMOS33  4      SLOW  UP
AB25  ft_wakeup_n    inout  LVCMOS33  4      SLOW  UP
AA25  ft_siwu_n      out    LVCMOS33  4      SLOW  NONE
AE25  ft_reset_n     out    LVCMOS33  4      SLOW  DOWN
AD25  ft_be[1]       inout  LVCMOS33  8      FAST  UP
AF25  ft_be[0]       inout  LVCMOS33  8      FAST  UP
AE26  ft_oe_n        out    LVCMOS33  8      FAST  NONE
AD26  ft_rd_n        out    LVCMOS33  8      FAST  NONE
AC26  ft_wr_n        out    LVCMOS33  8      FAST  NONE
AB26  ft_rxf_n       in     LVCMOS33               UP
AA26  ft_txe_n       in     LVCMOS33               UP
====  =============  =====  ========  =====  ====  ====  ========

9.7 Bank 6, left, 3.3 V
-----------------------

The balls of bank 6 are listed in die order in the following table.

====  ==========================  =====  ========  =====  ====  ====  =============
ball  signal                      dir    standard  drive  slew  pull  function
====  ==========================  =====  ========  =====  ====  ====  =============
H3    sda_a[6]                    out    LVCMOS33  8      FAST  NONE  PCLKT6_1
J3    sda_a[7]                    out    LVCMOS33  8      FAST  NONE  PCLKC6_1
H2    sda_a[8]                    out    LVCMOS33  8      FAST  NONE  PCLKT6_0
H1    sda_a[9]                    out    LVCMOS33  8      FAST  NONE  PCLKC6_0
K2    sda_a[10]                   out    LVCMOS33  8      FAST  NONE  GR_PCLK6_0
J1    sda_a[11]                   out    LVCMOS33  8      FAST  NONE
K3    sda_a[12]                   out    LVCMOS33  8      FAST  NONE  GR_PCLK6_1
L3    sda_dqm[2]                  out    LVCMOS33  8      FAST  NONE
L2    sda_dqm[3]                  out    LVCMOS33  8      FAST  NONE
M1    sda_dq[16]                  inout  LVCMOS33  8      FAST  NONE
K1    sda_dq[17]                  inout  LVCMOS33  8      FAST  NONE
L1    sda_dq[18]                  inout  LVCMOS33  8      FAST  NONE
N1    sda_dq[19]                  inout  LVCMOS33  8      FAST  NONE
N2    sda_dq[20]                  inout  LVCMOS33  8      FAST  NONE  VREF1_6
N3    sda_dq[21]                  inout  LVCMOS33  8      FAST  NONE
M3    sda_dq[22]                  inout  LVCMOS33  8      FAST  NONE
P4    sda_dq[23]                  inout  LVCMOS33  8      FAST  NONE
P5    sda_dq[24]                  inout  LVCMOS33  8      FAST  NONE
P6    sda_dq[25]                  inout  LVCMOS33  8      FAST  NONE
N4    sda_dq[26]                  inout  LVCMOS33  8      FAST  NONE
R4    sda_dq[27]                  inout  LVCMOS33  8      FAST  NONE
T5    sda_dq[28]                  inout  LVCMOS33  8      FAST  NONE
R6    sda_dq[29]                  inout  LVCMOS33  8      FAST  NONE
T4    sda_dq[30]                  inout  LVCMOS33  8      FAST  NONE
V4    sda_dq[31]                  inout  LVCMOS33  8      FAST  NONE
U5    (spare)
U6    (spare)
U4    (spare)
W4    ft_be[3]                    inout  LVCMOS33  8      FAST  UP
V6    ft_be[2]                    inout  LVCMOS33  8      FAST  UP
W5    ft_data[31]                 inout  LVCMOS33  8      FAST  UP
W6    ft_data[30]                 inout  LVCMOS33  8      FAST  UP
T3    ft_data[29]                 inout  LVCMOS33  8      FAST  UP
U3    ft_data[28]                 inout  LVCMOS33  8      FAST  UP
R3    ft_data[27]                 inout  LVCMOS33  8      FAST  UP
P3    ft_data[26]                 inout  LVCMOS33  8      FAST  UP
P2    ft_data[25]                 inout  LVCMOS33  8      FAST  UP
P1    ft_data[24]                 inout  LVCMOS33  8      FAST  UP
T2    ft_data[23]                 inout  LVCMOS33  8      FAST  UP
R1    ft_data[22]                 inout  LVCMOS33  8      FAST  UP
V1    ft_data[21]                 inout  LVCMOS33  8      FAST  UP
U2    ft_data[20]                 inout  LVCMOS33  8      FAST  UP
U1    ft_data[19]                 inout  LVCMOS33  8      FAST  UP
T1    ft_data[18]                 inout  LVCMOS33  8      FAST  UP
V3    ft_data[17]                 inout  LVCMOS33  8      FAST  UP
W1    ft_data[16]                 inout  LVCMOS33  8      FAST  UP
W2    ref_clk_ll                  in     LVCMOS33               NONE  LLC_GPLL0T_IN
W3    (complement of ref_clk_ll)                                      LLC_GPLL0C_IN
====  ==========================  =====  ========  =====  ====  ====  =============

9.8 Bank 7, left, 3.3 V
-----------------------

The balls of bank 7 are listed in die order in the following table.

====  ==========  =====  ========  =====  ====  ====  =============
ball  signal      dir    standard  drive  slew  pull  function
====  ==========  =====  ========  =====  ====  ====  =============
C2    sda_dq[0]   inout  LVCMOS33  8      FAST  NONE  ULC_GPLL0T_IN
C1    sda_dq[1]   inout  LVCMOS33  8      FAST  NONE  ULC_GPLL0C_IN
C4    sda_dq[2]   inout  LVCMOS33  8      FAST  NONE
C3    sda_dq[3]   inout  LVCMOS33  8      FAST  NONE
D4    sda_dq[4]   inout  LVCMOS33  8      FAST  NONE
D3    sda_dq[5]   inout  LVCMOS33  8      FAST  NONE
B1    sda_dq[6]   inout  LVCMOS33  8      FAST  NONE
B3    sda_dq[7]   inout  LVCMOS33  8      FAST  NONE
D2    sda_dq[8]   inout  LVCMOS33  8      FAST  NONE
E1    sda_dq[9]   inout  LVCMOS33  8      FAST  NONE
E3    sda_dq[10]  inout  LVCMOS33  8      FAST  NONE
D1    sda_dq[11]  inout  LVCMOS33  8      FAST  NONE
F2    sda_dq[12]  inout  LVCMOS33  8      FAST  NONE
F1    sda_dq[13]  inout  LVCMOS33  8      FAST  NONE
E4    sda_dq[14]  inout  LVCMOS33  8      FAST  NONE
F3    sda_dq[15]  inout  LVCMOS33  8      FAST  NONE
F5    sda_dqm[0]  out    LVCMOS33  8      FAST  NONE
F4    sda_dqm[1]  out    LVCMOS33  8      FAST  NONE
H5    sda_clk     out    LVCMOS33  12     FAST  NONE  VREF1_7
H6    sda_cke     out    LVCMOS33  8      FAST  NONE
J6    sda_cs_n    out    LVCMOS33  8      FAST  NONE
K6    sda_ras_n   out    LVCMOS33  8      FAST  NONE
H4    sda_cas_n   out    LVCMOS33  8      FAST  NONE
L5    sda_we_n    out    LVCMOS33  8      FAST  NONE
K5    sda_ba[0]   out    LVCMOS33  8      FAST  NONE  GR_PCLK7_1
J4    sda_ba[1]   out    LVCMOS33  8      FAST  NONE
M6    sda_a[0]    out    LVCMOS33  8      FAST  NONE  GR_PCLK7_0
M4    sda_a[1]    out    LVCMOS33  8      FAST  NONE
K4    sda_a[2]    out    LVCMOS33  8      FAST  NONE  PCLKT7_1
L4    sda_a[3]    out    LVCMOS33  8      FAST  NONE  PCLKC7_1
N6    sda_a[4]    out    LVCMOS33  8      FAST  NONE  PCLKT7_0
N5    sda_a[5]    out    LVCMOS33  8      FAST  NONE  PCLKC7_0
====  ==========  =====  ========  =====  ====  ====  =============

9.9 Bank 8, bottom, 3.3 V
-------------------------

Bank 8 carries the SPI configuration flash. None of its balls is assigned.

.. END GENERATED PIN TABLES

10 Board design hand-off
========================

10.1 Banks and supplies
-----------------------

Banks 0 and 1 on the top edge run at VCCIO 2.5 V for the RGMII ports and
PHY management. Banks 2, 3, 4, 6 and 7 run at 3.3 V for the SDRAM channels
and the bridge, and bank 8 runs at 3.3 V for the configuration flash
(``CONFIG_IOVOLTAGE=3.3`` in the LPF). Section 9 gives every ball with its
signal, standard, drive, slew and pull, and marks the 12 spare balls and the
21 reserved ones. The LPF records the same voltages in BANK statements, but
nextpnr ignores them, so only the board sets VCCIO. The LPF checker fails an
I/O standard that does not match its bank's voltage (section 8).

10.2 Clock sources
------------------

The clocks come from three kinds of source, as listed in the following
table.

========================  ================  =========  =========  ==================  =====  ========================
signals                   source            frequency  tolerance  balls               level  destination
========================  ================  =========  =========  ==================  =====  ========================
ref_clk_ul, ref_clk_ur    board oscillator  25 MHz     not given  A2, A24             2.5 V  PLL UL, PLL UR
ref_clk_ll                board oscillator  25 MHz     not given  W2                  3.3 V  PLL LL
ft_clk                    bridge CLK        100 MHz    not given  W25                 3.3 V  PLL LR
rgmii0_rxc to rgmii3_rxc  PHY RXC           125 MHz    100 ppm    E11, A12, E13, D13  2.5 V  one primary clock net each
========================  ================  =========  =========  ==================  =====  ========================

One oscillator feeds A2, A24 and W2 through a fan-out buffer with outputs at
both levels (section 3). PLL UL multiplies ref_clk_ul by five for tx_clk
(clock and reset plan, section 2), so TXC carries the oscillator's frequency
error to the PHYs. The LPF constrains each receive clock at 125.0125 MHz,
the top of its tolerance. Every clock is single ended, and the complement
ball of each clock input (section 3) must stay unconnected so that the
clock can be made differential later.

10.3 Configuration and reset
----------------------------

The image is loaded from an SPI flash on bank 8 in master SPI mode. The LPF
sets ``MASTER_SPI_PORT=ENABLE``, ``SLAVE_SPI_PORT=DISABLE``,
``SLAVE_PARALLEL_PORT=DISABLE``, ``COMPRESS_CONFIG=ON`` and
``MCCLK_FREQ=62`` (MHz), so the flash must support reads at that clock. No
user signal is placed in bank 8, and the LPF checker rejects one. No
document covers the JTAG port or the configuration mode and status pins.

``board_reset_n`` (AA23) is asynchronous and active low, with an internal
pull-up. While it is low every PLL and every clock domain is held in reset
(clock and reset plan, sections 2 and 4) and PHY_RESET_N is low. Each PHY
leaves its power-up reset 10 ms after configuration (interface
specification, section 5). The bridge's RESET_N is driven high by a
constant once the image runs, so the card never resets the bridge chip.
The states of the other outputs after configuration are given in section 7.

10.4 External parts and straps
------------------------------

The board parts that the plan assumes are listed in the following table.

===========================  =====  ===============================================
part                         count  requirement of the plan
===========================  =====  ===============================================
gigabit PHY, RGMII at 2.5 V  4      receive and transmit clock delay on, MDIO
                                    address 0, in-band status between frames,
                                    interrupt on link changes
SDR SDRAM, 256 Mb x16        4      133 MHz, CAS latency 3, two per channel with
                                    CLK, command and address shared
USB bridge                   1      245 synchronous FIFO mode, 32-bit bus, 100 MHz
                                    CLK output
25 MHz oscillator            1      fan-out buffer to A2 and A24 at 2.5 V and to
                                    W2 at 3.3 V
===========================  =====  ===============================================

The PHY delay straps are those of section 4, and the MDIO address follows
from R_PHY_CONTROL (interface specification, section 5). The
SDRAM timing is the assumed grade of the specification, section 8.2. MDIO
and PHY_INT_N need board pull-ups and PHY_RESET_N a board pull-down
(section 4). MDC is one net to all four PHYs at 2.25 MHz.

10.5 Electrical settings and termination
----------------------------------------

The standards, drive, slew and pulls are set as in section 6. The 2.5 V
outputs keep the default LVCMOS25 drive, because Trellis cannot program
DRIVE at 2.5 V. The 3.3 V outputs use 8 mA and FAST slew on the timed nets,
12 mA on SD_CLK, and 4 mA and SLOW slew on the bridge's RESET_N, SIWU_N,
WAKEUP_N and GPIO pins. SD_CLK, CKE, the command strobes, BA and A each
drive two SDRAM loads.

The LPF sets no on-die termination, and no timing budget includes a series
resistor. The database behind every budget gives one buffer delay per I/O
standard with no load, drive or slew (clock and reset plan, section 3), so
the delays of section 10.6 hold only for nets that the board keeps short and
lightly loaded. Series termination of SD_CLK, the SDRAM address and command
nets, TXC and the bridge bus is not decided.

10.6 Trace delays and matching
------------------------------

The interface budgets of the clock and reset plan, section 3, rest on the
board figures in the following table, all of them assumed. Each margin is
the smallest of its budget.

=========  =============================  =========================================  ==========================
interface  nets                           board figure assumed                       smallest margin
=========  =============================  =========================================  ==========================
RGMII RX   RXC with RX_CTL, RXD[3:0]      data valid 1.2 ns before and after each    setup 0.65 ns
                                          RXC edge at the FPGA balls
RGMII TX   TXC with TX_CTL, TXD[3:0]      0.05 ns of skew between TXC and data on    skew 0.046 ns
                                          the board
SDRAM      SD_CLK, CKE, commands, BA, A,  0.5 ns of flight on every net              read setup 0.21 ns
           DQM, DQ
bridge     CLK, DATA, BE, strobes, flags  0.3 ns of flight on every net              FPGA input hold 0.14 ns
=========  =============================  =========================================  ==========================

The receive window is taken at the FPGA balls, so the PHY's output skew and
the board's skew between RXC and its data must together leave 1.2 ns on
each side of the edge. Port 2 has less hold margin (0.57 ns), because its
RXC reaches its clock net through general routing (clock and reset plan,
section 3.1).

A read word reaches the FPGA after the flight of SD_CLK to the part and the
flight of DQ back, 1.0 ns in the budget. The read setup margin of 0.21 ns is
what remains, so the two flights of each part must add up to no more than
1.21 ns. For commands and write data a longer SD_CLK net moves margin from
hold (2.43 ns) to setup (1.18 ns) at the SDRAM.

The bridge budget assumes the same flight on CLK and on every data and flag
net. A data net shorter in delay than CLK takes that difference from the
0.14 ns of input hold margin, and a longer one takes it from the 2.12 ns of
input setup margin. CLK enters at W25 on the right corner of the bottom
edge, while DATA[31:16] and BE[3:2] sit at the left corner (section 2),
so those nets must be matched to CLK across the width of the package.

The documents give no propagation delay per unit length, so the board
stack-up must turn these delays into lengths.

10.7 Open points
----------------

The following figures and choices are not given by any document, and the
board needs them.

1. The tolerance and jitter of the 25 MHz oscillator, which TXC inherits,
   and of the bridge's 100 MHz CLK.
2. The part numbers of the PHYs, the SDRAMs and the bridge, and their timing.
   Every part figure in the budgets is assumed.
3. The PHY's register numbers for its interrupt mask and status and for
   in-band status, and the PHY's transmit clock delay, which the transmit
   budget assumes is switched on.
4. Series termination and the values of the board pull-ups and pull-downs.
5. The JTAG port, the configuration mode and status pins, and the flash part
   and size.
6. The core, auxiliary and PLL supplies, their sequencing and decoupling.
7. The state of the spare and reserved balls after configuration, and of
   every ball during configuration, including the bridge's RESET_N.
8. The source of ``board_reset_n`` and its shortest pulse.
9. I/O buffer delays with the real loads and the delay per unit length of
   the board, which replace the assumed figures of section 10.6.
