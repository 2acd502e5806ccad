====================
Clock and reset plan
====================

1 Clocks
========

The card runs eight clocks. Four are made by the device's four PLLs and four
arrive from the PHYs. A 25 MHz reference feeds three of the PLLs, and every
pair of clocks is asynchronous.
The clocks are listed in the following table.

==========  ===========  ==================================  ===========================================
clock       frequency    source                              users
==========  ===========  ==================================  ===========================================
tx_clk      125 MHz      PLL UL, CLKOP, from ref_clk_ul      MAC transmitters, ACK and NAK frames, TXC
rx_clk[n]   125 MHz      RGMII RXC on a PCLK ball            MAC and transport receivers, buffer writes
core_clk    90 MHz       PLL UR, from ref_clk_ur             placement, tables, walker, register bus
sdram_clk   133.33 MHz   PLL LL, from ref_clk_ll             SDRAM controllers and pins
bridge_clk  100 MHz      PLL LR, from ft_clk                 bridge pins and bridge FIFOs
==========  ===========  ==================================  ===========================================

The receive clocks are within 100 ppm of 125 MHz. The LPF constrains them at
125.0125 MHz, the top of that tolerance, and constrains the four PLL inputs at
their nominal frequencies (``FREQUENCY PORT``). nextpnr derives the PLL
outputs from the divider settings. Each receive clock enters on a top PCLK
ball and drives its own primary clock net, so the design uses eight of the
device's 16 primary clocks. nextpnr routes at most eight clocks that drive
logic or block RAM onto the global network and leaves a ninth unrouted
without a message (section 1.1), so eight is also the design's limit.
``scripts/pnr_report.py`` fails a seed on which a promoted clock was not
routed onto the global network.

No two of 125, 90 and 133.33 MHz share a VCO frequency between 400 and
800 MHz (the multiples in range are 500, 625 and 750 MHz for 125 MHz, 450,
540, 630 and 720 MHz for 90 MHz, and 400, 533.3, 666.7 and 800 MHz for
133.33 MHz), so each of them has its own PLL.

1.1 Hold with the clock tree's skew
-----------------------------------

nextpnr times a global clock net with zero delay, so its hold check sees no
skew between two registers of one clock. ``scripts/check_hold_skew.py``
adds that skew from the routed design (``--write``), the log and the
detailed report (``--detailed-timing-report``) of each seed. It follows each
clock net from its root (a PLL output or a clock pin) through the DCC, the
centre switches, the quadrant row, the spine, the tap and the branch to every
register clock pin. Every switch that the Trellis database classes gets its
speed 8 delay from the file ``ECP5/timing/speed_8/interconnect.json``, and
the spine and tap of each tile come from ``ECP5/LFE5U-85F/globals.json``.
For every register input the check takes the tool's earliest data arrival,
the early delay of the launch route and the late delay of the capture route,
credits the part of the tree that the two routes share, and takes off the
resulting skew and the input's hold time (``ECP5/timing/speed_8/cells.json``).
A path through logic is paired with the register of its fan-in that gives the
largest skew. On the check's own test design its switch classes agree with
the tool on all 941 bound switches. The 800 that the database covers get the
tool's delay to within 7 ps once the tool's 10 % margin is taken out, and the
tool gives the other 141 its 50 ps placeholder. Note that the tool's earliest
arrival uses the largest delay of every switch on the data route, so it
overstates the earliest arrival, and the check takes it as it is.

The database has no delay for the DCC, for any part of the global network or
for the switches that feed a tile's clock multiplexers. Each such stage is
taken as anywhere between zero and the allowance in the following table, so
two registers whose routes part at a stage can differ by the allowances of
every stage below it. All allowances are assumed.

==========================================  ==========
stage without a database figure             allowance
==========================================  ==========
DCC, CLKI to CLKO                           0.10 ns
switch in the clock centre                  0.05 ns
quadrant row from the centre to a spine     0.10 ns
spine from its row to the tap row           0.10 ns
branch from the tap to the tile             0.05 ns
any other switch                            0.03 ns
==========================================  ==========

With these allowances two slice registers can differ by up to 0.04 ns in one
tile, 0.12 ns on one branch and 0.43 ns in different quadrants. The check
fails a seed when a line of the log or a clock route cannot be read, a
report section is missing, a promoted clock is not routed, a clock has no
register path, or a slack is below zero.

Run 19 (netlist of commit dfa8b69 with uncommitted changes) gave the worst
slack per clock in the following table, in ns. Seed 2 was stopped by the
80-minute limit in global placement and has no figure.

===========  ======  ======  ======  ===========================================
clock        seed 1  seed 3  seed 4  worst path, seed 1
===========  ======  ======  ======  ===========================================
bridge_clk   0.090   0.090   0.062   TXE_N input register to the bridge data
                                     register, skew 0.451
rgmii0_rxc   0.138   0.087   0.101   write pointer to the descriptor FIFO RAM
rgmii1_rxc   0.087   0.087   0.147   commit pointer to a descriptor register
rgmii2_rxc   0.101   0.094   0.098   receive counter to its hold register
rgmii3_rxc   0.037   0.044   0.044   receive counter to its hold register,
                                     data 0.698, hold 0.232, skew 0.429
sdram_clk    0.162   0.162   0.162   reset copy to the engine state
tx_clk       0.087   0.283   0.098   reply FIFO output to the frame register
tx_clk_90    none    none    none    no register path within the clock
core_clk     none    none    none    not routed
===========  ======  ======  ======  ===========================================

Every routed clock holds under the allowances, with 0.037 ns to spare at
worst. core_clk has no figure because it was never routed. nextpnr-ecp5
0.11.1 reserves globals 0 to 7 for clocks that it counts as driving logic,
counts a block RAM clock pin as logic, and gives even a clock without such a
load the lowest free global. With nine clocks the eight low globals run out,
and core_clk, which comes last in the tool's order, is skipped without a
message. The general router leaves it unrouted as well, so the core has no
clock. In the packed image of seed 3, 5,239 of the 5,612 tiles with a
core_clk load have no clock connection at all, and each of the other 373
also holds loads of another clock. Every log since run 1 names eight
routed globals, so every image so far has this fault. The design must use no
more than eight global clocks, for example by dropping tx_clk_90 in favour of
the PHY's own transmit delay.

2 PLL settings
==============

Every PLL takes its feedback from CLKOP through the global clock net
(``FEEDBK_PATH = "CLKOP"``), so CLKOP reaches the registers in phase with the
reference at its input ball. With that feedback,

* f(CLKOP) = f(ref) x CLKFB_DIV / CLKI_DIV,
* f(VCO) = f(CLKOP) x CLKOP_DIV,
* f(PFD) = f(ref) / CLKI_DIV.

The device requires f(PFD) between 3.125 and 400 MHz and f(VCO) between 400
and 800 MHz. The settings of ``rtl/io/clock_gen.sv`` are given in the
following table.

=======  =========  ========  =========  ========  =========  ==========  ===========  =========
PLL      input      CLKI_DIV  CLKFB_DIV  PFD       CLKOP_DIV  VCO         CLKOP        CLKOS
=======  =========  ========  =========  ========  =========  ==========  ===========  =========
UL       25 MHz     1         5          25 MHz    5          625 MHz     125 MHz
UR       25 MHz     5         18         5 MHz     7          630 MHz     90 MHz
LL       25 MHz     3         16         8.33 MHz  5          666.67 MHz  133.33 MHz
LR       100 MHz    1         1          100 MHz   6          600 MHz     100 MHz
=======  =========  ========  =========  ========  =========  ==========  ===========  =========

Output phases are set in VCO periods. CPHASE counts whole periods and FPHASE
eighths of a period, and a CPHASE equal to the divider minus one gives zero
phase. CLKOP_CPHASE is therefore 4, 6, 4 and 5 with CLKOP_FPHASE 0. No PLL
uses a secondary output. The analog settings are
ICP_CURRENT 12, LPF_RESISTOR 8, MFG_ENABLE_FILTEROPAMP 1 and MFG_GMCREF_SEL 2
on every PLL.

``ecppll`` (Project Trellis 1.4-12) gives the same dividers for every PLL. It
writes CPHASE as (divider - 1) / 2 for zero phase, so its CLKOP_CPHASE
values differ from the table. nextpnr places each PLL at the site of its
input ball (UL, UR, LL and LR) and derives 125, 90, 133.3 and 100 MHz for
tx_clk, core_clk, sdram_clk and bridge_clk.

Each PLL is held in reset while the board reset is asserted
(``PLLRST_ENA = "ENABLED"``).

3 Forwarded clocks and I/O timing
=================================

Three clocks leave or enter the card with a fixed relation to their data.

TXC is driven by an ODDRX1F on tx_clk with the constant pattern 1 then 0,
and TX_CTL and TXD leave through ODDRX1F cells on the same clock, so each
TXC edge leaves with its data nibble. The PHYs must therefore have their own
transmit clock delay switched on (RGMII with internal delay). A 90 degree
PLL output for TXC would be a ninth global clock (section 1).

The SDRAM clock is driven by an ODDRX1F on sdram_clk with the constant
pattern 0 then 1. It rises half a period (3.75 ns) after the edge that
launches each command and write word from the I/O registers, so the SDRAM
samples them in the middle of their valid window. Read data returns with the
same offset, and section 3.3 gives the edge at which it is captured.

ft_clk drives PLL LR, which cancels the delay of its feedback route and
nothing else. nextpnr leaves the CLKFB input on the PLL output net ahead of
the DCC that it inserts, so on every PLL the feedback runs from CLKOP through
general routing and not through the global net. bridge_clk therefore
reaches the bridge I/O registers later than ft_clk at its ball, by the offset
derived in section 3.4.

nextpnr does not analyse I/O timing, so each interface has the budget below.
The FPGA's own figures are the speed 8 cell data of the Trellis database (file
``ECP5/timing/speed_8/cells.json``) and are marked (db). Figures marked (a)
are assumed and must be replaced by part and board data. The database gives
one buffer delay per I/O standard, with no drive strength, slew rate or load,
and has no figure for DELAYG, the DCC, the PLL or the global clock network,
so those stay assumed. Figures marked (r) depend on the routing and are taken
from each seed's routed design by ``scripts/check_hold_skew.py --io``, with the
allowances of section 1.1 for the stages that the database does not cover.
Where a budget needs the skew of one clock between two of its I/O cells, it
takes the largest such skew between the I/O cells of that interface. The
check recomputes every margin of sections 3.1 to 3.4 from these figures and
fails the seed when a margin is below zero. The database figures used are
listed in the following table, from the smallest to the largest of its three
corners.

==============================================  ==================
cell and arc                                    delay
==============================================  ==================
IOLOGIC OREG, CLK to IOLDO                      1.018 ns
IOLOGIC TSREG, CLK to IOLTO                     0.763 ns
IOLOGIC ODDRX1F, CLK to IOLDO                   0.739 to 0.743 ns
IOLOGIC IREG, DI setup and hold                 0.317 ns, 0.258 ns
IOLOGIC IDDRX1F, DI setup and hold              0.305 ns, 0.197 ns
PIO LVCMOS25, PADDO to PAD                      1.736 to 1.766 ns
PIO LVCMOS25, PAD to PADDI                      0.826 to 0.876 ns
PIO LVCMOS33, PADDO to PAD                      1.819 to 2.193 ns
PIO LVCMOS33, PADDT to PAD                      2.113 to 2.542 ns
PIO LVCMOS33, PAD to PADDI                      0.921 to 0.970 ns
==============================================  ==================

An LVCMOS33 output register therefore drives its ball 2.837 to 3.211 ns after
its clock edge, a tristate register enables or releases it 2.876 to 3.305 ns
after, and an ODDRX1F drives it 2.558 to 2.936 ns after (2.475 to 2.509 ns
at LVCMOS25). An LVCMOS33 input register needs its data stable at the ball
from 1.287 ns before its clock edge until 0.663 ns before it.

The routed figures of the release 1.3 run (synthesis a01cc1b57c7f79c8,
place and route 0db056b47890053f, record ``runs/release/release-1.3.md``)
are given in the following table. They were the same on all four seeds of
that run and of the release 1.2 run, because the pins, the PLLs and their
routes do not move. Each PLL's feedback route has 0.30 to 0.41 ns of
database delay and five switches of up to 0.03 ns each without a figure, and
each reference route has only stages without a figure (up to 0.15 ns).

================================================  ==================
figure (r)                                        committed seed
================================================  ==================
PLL UL feedback route                             0.306 to 0.557 ns
PLL UR feedback route                             0.306 to 0.557 ns
PLL LL feedback route                             0.374 to 0.560 ns
PLL LR feedback route                             0.299 to 0.518 ns
bridge clock offset c (section 3.4)               0.403 to 1.521 ns
bridge_clk skew between the bridge I/O cells      0.420 ns
sdram_clk skew between one channel's I/O cells    0.420 ns
tx_clk skew between one port's I/O cells          0.140 ns on port 0,
                                                  0.370 ns on ports 1 to 3
port 2 RXC route to its DCC                       0.487 to 0.634 ns
================================================  ==================

3.1 RGMII receive
-----------------

The PHY adds its receive clock delay, so data is centred on RXC at the balls.
Each data and control input passes a DELAYG in ``SCLK_ZEROHOLD`` mode, which
delays it to match the RXC clock-tree delay, so that the IDDRX1F needs no
hold time at the balls. The database has no DELAYG figure, so the zero-hold
delay is assumed to put the hold time at the balls at exactly 0 ns. The
IDDRX1F's setup and hold window (0.502 ns) then lies wholly before the RXC
edge, widened by the 0.05 ns spread of the LVCMOS25 input buffers. The
budget is given in the following table.

=============================================  ==================
item                                           value
=============================================  ==================
data valid before each RXC edge at the balls   1.2 ns (a)
data valid after each RXC edge at the balls    1.2 ns (a)
IDDRX1F setup and hold at the cell             0.305 ns, 0.197 ns (db)
LVCMOS25 input buffer spread                   0.050 ns (db)
hold required at the balls, zero-hold delay    0 ns (a)
setup required at the balls                    0.552 ns
setup margin                                   0.65 ns
hold margin                                    1.2 ns
=============================================  ==================

The zero-hold delay matches the dedicated path from a PCLK ball to its DCC.
The RXC of port 2 (ball E13, PCLKT1_1) reaches its DCC through general
routing instead, chosen by nextpnr, with 0.487 to 0.634 ns of database delay
on the committed seed (r). Its clock therefore arrives late against its data,
which moves the window of port 2 by that much. Its setup margin rises to
1.14 ns and its hold margin falls to 0.57 ns. The routes of the other three
receive clocks have no database stage.

3.2 RGMII transmit
------------------

Data and TXC leave through ODDRX1F cells on tx_clk at LVCMOS25, whose clock
to ball figures differ by at most 0.034 ns in the database. The skew of
The skew of tx_clk between a port's six I/O cells is taken from the
routing. The board must match TXC and its data to within 0.05 ns, which is
a requirement of the pin plan (section 10.6) and stays assumed until the
board is laid out. A PHY with its transmit clock delay on accepts TXC
within 0.5 ns of its data, the RGMII limit for a transmitter without delay
(a). The budget of the committed seed is given in the following table.

=============================================  ==================  ==================
item                                           port 0              ports 1 to 3
=============================================  ==================  ==================
TXC edge after data change, nominal            0 ns                0 ns
TXC to data skew of the I/O cells              0.034 ns (db)       0.034 ns (db)
tx_clk skew between the port's I/O cells       0.140 ns (r)        0.370 ns (r)
board skew between TXC and data                0.05 ns (a)         0.05 ns (a)
skew at the PHY, worst                         0.224 ns            0.454 ns
PHY limit on TXC to data skew                  0.5 ns (a)          0.5 ns (a)
skew margin                                    0.276 ns            0.046 ns
=============================================  ==================  ==================

The six cells of port 0 lie within five columns and take tx_clk from one
tap. On ports 1 to 3 TXC and its data cells take tx_clk from different
spines or taps, and the allowances of section 1.1 give them up to 0.37 ns
of skew. That leaves 0.096 ns for the board, so the board match is set at
0.05 ns. The margin of ports 1 to 3 rests on the assumed allowances of the
clock tree, and it grows only if the tree's skew is known to be smaller or
each port's six balls take tx_clk from one tap.

3.3 SDRAM
---------

Commands and write data leave output registers and the SDRAM clock leaves an
ODDRX1F, all on sdram_clk at LVCMOS33, with 0.5 ns of flight each way (a).
A command launched at sdram_clk edge 0 reaches the SDRAM 2.837 + 0.5 =
3.337 ns to 3.211 + 0.5 = 3.711 ns later. The SDRAM clock edge that samples it
leaves its ODDRX1F half a period later and reaches the SDRAM 3.75 + 2.558 +
0.5 = 6.808 ns to 3.75 + 2.936 + 0.5 = 7.186 ns after edge 0. The skew of
sdram_clk between the channel's I/O cells (0.42 ns on the committed seed, (r))
is taken off every margin.
The parts are assumed to need 1.5 ns setup and 0.8 ns hold (a), which leaves
6.808 - 3.711 - 1.5 - 0.42 = 1.18 ns of setup and 7.5 + 3.337 - 7.186 - 0.8 -
0.42 = 2.43 ns of hold at the SDRAM.

With CAS latency 3 the SDRAM drives a read word tAC (5.4 ns (a)) after the
second clock edge that follows its READ command and holds it tOH (2.7 ns (a))
after the third. The word is therefore valid at the FPGA balls from 7.186 +
15.0 + 5.4 + 0.5 = 28.086 ns to 6.808 + 22.5 + 2.7 + 0.5 = 32.508 ns after
edge 0. An input register needs its data from 1.287 ns before its edge until
0.663 ns before it, so edge 4 (30.0 ns) is the only edge inside the window.
It leaves 30.0 - 1.287 - 28.086 - 0.42 = 0.21 ns of setup and 32.508 - 30.0 +
0.663 - 0.42 = 2.75 ns of hold. Edge 3 (22.5 ns) misses setup by 7.29 ns and
edge 5 (37.5 ns) misses hold by 4.75 ns. The margins are listed in the
following table.

=================================================  ==================
item                                               value
=================================================  ==================
command and write data at the SDRAM after edge 0   3.337 to 3.711 ns
SDRAM clock edge at the SDRAM after edge 0         6.808 to 7.186 ns
sdram_clk skew between the channel's I/O cells     0.42 ns (r)
setup margin at the SDRAM                          1.18 ns
hold margin at the SDRAM                           2.43 ns
read word at the FPGA balls after edge 0           28.086 to 32.508 ns
read setup margin, capture at edge 4 (30.0 ns)     0.21 ns
read hold margin, capture at edge 4                2.75 ns
read setup margin, capture at edge 3 (22.5 ns)     -7.29 ns, a miss
read hold margin, capture at edge 5 (37.5 ns)      -4.75 ns, a miss
=================================================  ==================

The input registers must therefore capture the read word at the fourth
sdram_clk edge after the edge that registers READ in the I/O cells, CAS
latency plus one. The read path of the RTL meets this, as given in the
following table. Its edges are counted from the sdram_clk edge that loads
READ into the engine's command register, and the budget's edge 0 is edge 2.

====  ======  ========================================  ===================================
edge  budget  register                                  content after the edge
====  ======  ========================================  ===================================
0             ``c_cmd`` in ``sdram_engine``             READ, and its mark in ``marks[0]``
1             ``sd_cs_n`` to ``sd_we_n`` in             READ
              ``sdram_engine``
2     0       ``u_cs_n`` to ``u_we_n`` in ``sdram_io``  READ, launched to the balls
              (OFS1P3BX)
6     4       ``g_dq[i].u_in`` in ``sdram_io``          read word, in ``dq_in``
              (IFS1P3DX)
7     5       ``read_low``, ``resp_data`` and           read word, taken while ``marks[6]``
              ``drain_data`` in ``sdram_engine``        holds the mark
====  ======  ========================================  ===================================

The part samples READ 6.808 to 7.186 ns after edge 2, and its CAS latency is
the value CAS (3) that the engine loads into the mode register at
initialization. The engine counts the same path with READ_DELAY, which is
CAS + 2 = 5 from its pin register at edge 1 to the edge at which ``dq_in``
holds the word. That is one edge for the I/O output register and CAS latency
plus one for the budget above. Its mark pipeline has READ_DELAY + 2 = 7
stages, one more for the pin register and one for the capture register, so
the engine takes ``dq_in`` at edge 7, one edge after the input registers. The
value of READ_DELAY rests on the clock and board figures of this section, so
a change to either needs the count again.

The top-level testbench's SDRAM model runs on the forwarded clock and adds
4.0 ns of board delay to tAC and tOH. Its word is at the balls from 3.75 +
15.0 + 9.4 = 28.15 ns to 3.75 + 22.5 + 6.7 = 32.95 ns after edge 0, so edge 4
is again the only edge inside. The channel's unit testbench drives the word
at edge 4 alone (verification plan, section 3.5).

3.4 Bridge
----------

Every timed bridge signal passes through a register in the I/O cell of its
ball, clocked by bridge_clk, so both directions rest on the cell's figures and
not on fabric routing. DATA and BE use an output, a tristate and an input
register in one cell, WR_N, RD_N, OE_N and SIWU_N an output register, and
TXE_N and RXF_N an input register. The bridge logic presents each output one
cycle ahead, at the D input of its register. The budget is taken from the
bridge's CLK pin. The FPGA's edge reaches its I/O cells c after ft_clk reaches
the FPGA ball, where c is the LVCMOS33 input buffer of ft_clk (0.921 to
0.970 ns, db) plus the route to the PLL, less the feedback route, plus the
DCC and the global tree to the I/O cells. The part of the route that the
feedback shares with the tree cancels. The feedback route of PLL LR is given
in section 3, and the route to the PLL, the DCC and the tree have no
database figure (up to 0.15 ns to the PLL and up to 0.70 ns for the DCC and
the tree under the allowances of section 1.1). On the committed seed c lies
between 0.403 and 1.521 ns (r). The figures and the margins derived from
them are listed in the following table.

=======================================================  ==================
item                                                     value
=======================================================  ==================
bridge output valid after CLK, min to max                1.0 to 7.0 ns (a)
bridge output disable after CLK, max                     7.0 ns (a)
bridge setup and hold requirement                        1.0 ns, 0 ns (a)
flight time of CLK and of each signal                    0.3 ns (a)
bridge_clk at the I/O cells after ft_clk at the ball, c  0.40 to 1.52 ns (r)
output register, clock to ball                           2.837 to 3.211 ns (db)
tristate register, clock to ball                         2.876 to 3.305 ns (db)
input register, data stable at the ball before its edge  1.287 to 0.663 ns (db)
FPGA input setup margin                                  2.12 ns
FPGA input hold margin                                   0.14 ns
setup margin at the bridge                               3.67 ns
hold margin at the bridge                                3.84 ns
turnaround, FPGA release to bridge drive                 9.11 ns
turnaround, bridge release to FPGA drive                 6.28 ns
=======================================================  ==================

Input data launched at a CLK edge reach the FPGA ball 1.3 to 7.3 ns later,
and the capturing edge reaches the input registers one period after the
FPGA's edge, at 10.3 ns + c. That leaves 10.3 + c - 7.3 - 1.287 = 1.713 + c
of setup and 1.3 - (0.3 + c - 0.663) = 1.663 - c of hold. An output launched
at the FPGA's edge reaches the bridge 3.437 + c to 3.811 + c after the CLK
edge, which leaves 10 - 3.811 - c - 1.0 = 5.189 - c of setup and 3.437 + c of
hold. The input hold margin is the smallest, 0.14 ns at the largest c. A
shorter feedback route to PLL LR on another seed lowers it by as much, and
the check fails a seed on which it falls below zero. A DELAYG on the inputs
would move margin from setup to hold.

The bus changes direction with a cycle to spare each way, and each gap is
taken at the ball of the new driver. The tristate register releases DATA at
one edge, and the FPGA's drivers are off at the bridge 3.905 ns + c after that
CLK edge at the latest. OE_N falls from the next edge and reaches the bridge
13.437 ns + c after the first CLK edge at the earliest. The two cells can see
c differ by the skew of bridge_clk between them (0.42 ns, (r)), so even a
bridge that drives as soon as OE_N falls leaves a gap of 9.53 - 0.42 =
9.11 ns. After a read, OE_N
rises at one edge, and the bridge samples it at the next and has released
DATA at the FPGA ball 7.3 ns after that CLK edge. The tristate register
drives again from the following edge, 13.176 ns + c after the same CLK edge
at the earliest, a gap of at least 6.28 ns.

Every bridge I/O register is set or cleared by bridge_rst as soon as it is
asserted, so the strobes go high and DATA is released even while bridge_clk
is stopped. Note that a board reset holds PLL LR in reset while the bridge's
CLK keeps running, and a strobe frozen low would otherwise be taken as a
transfer at every CLK edge. The release is synchronous, and at the releasing
edge the D input of every strobe and tristate register already holds its
reset value.

Three bridge outputs have no register. RESET_N is held high by a constant,
because ft_clk runs only while the bridge is out of reset and a register on
bridge_clk could never release it. WAKEUP_N, GPIO0 and GPIO1 are released at
all times and carry no timed transfer, and their inputs pass through
``cdc_sync``.

4 Resets
========

Every clock domain has its own active-high reset, asserted asynchronously and
released synchronously by ``reset_sync`` (three flip-flops). Each unit takes
it from a ``reset_copy`` beside the unit, which asserts at once and releases
on the unit's clock. Logic uses the released reset synchronously, except the
bridge I/O registers (section 3.4) and the pointers of the crossings, which
are cleared asynchronously. A domain leaves reset only when its clock is
known to run, as listed in the following table.

==========  =======================================  =================================================
domain      asserted by                              released after
==========  =======================================  =================================================
tx_clk      board reset, PLL UL out of lock          PLL UL locked, three tx_clk edges
core_clk    board reset, PLL UR out of lock          PLL UR locked, three core_clk edges
sdram_clk   board reset, PLL LL out of lock          PLL LL locked, three sdram_clk edges, then the
                                                     crossing FIFOs flushed from the core side
bridge_clk  board reset, PLL LR out of lock,         PLL LR locked, three bridge_clk edges, then the
            loss of ft_clk                           bridge FIFOs flushed
rx_clk[n]   board reset, port loss (no RXC edge in   RXC seen running and in range, abort and flush
            1 us, frequency off by 2% over 16 us,    of the port finished
            link down, PHY interrupt)
==========  =======================================  =================================================

``clock_gen`` makes the first stage of the four PLL domains:
``tx_pll_rst``, ``core_pll_rst``, ``sdram_pll_rst`` and ``bridge_pll_rst`` are
asserted at once by the board reset or by the loss of lock, and released
three edges of their own clock after lock. A PLL loses lock when its input
stops, so a missing ft_clk holds the bridge domain in reset while the other
domains run. A board reset holds every PLL in reset, which stops tx_clk,
core_clk, sdram_clk and bridge_clk until each PLL locks again, in any order.
No interface accepts a transfer while the logic behind it is in reset.

A port's descriptor FIFO and its count of first packets have a reset of their
own. A port loss holds the receive domain at once, but this reset only after
the placement engine has popped every descriptor and posted every completion
of the port, because the FIFO holds the admitted writes that the engine must
abort. The write side is reset by ``reset_sync`` in rx_clk[n] and the read
side by its ``cdc_sync`` copy in core_clk, and the port comes up no earlier
than one core cycle after the reset was requested.

Each port's reply FIFO is held on its write side by the receive reset and
by a ``reset_sync`` copy of the transmit reset in rx_clk[n], and on its read
side by the transmit reset and a ``cdc_sync`` copy of the receive reset. The
answers requested while tx_clk is held are therefore discarded. After the
release the port queues its current answer once (specification, section
7.4).

The bridge carries each reset into the other domains of its crossings
through ``reset_sync``, as listed in the following table. The copy asserts
at once and clears the pointers on its side of every crossing
asynchronously, so that side is clear even while its clock is stopped. A
board reset stops core_clk and sdram_clk while bridge_clk can already run
again, and the bridge side would otherwise read the pointers left by the
last writes. The synchronizers of a stopped side are refreshed by the three
edges of its release.

==============  ==========  ====================================================
reset           copy in     holds
==============  ==========  ====================================================
core_rst        bridge_clk  command FIFO write side, consumer index source, record
                            and ticket read sides once the bridge is between
                            records, drain read counts, bridge chip reads
bridge_rst      core_clk    command FIFO read side, consumer index destination,
                            record and ticket write sides, drain read counts, the
                            host unit's drain
bridge_rst      sdram_clk   drain FIFO write sides
==============  ==========  ====================================================

The bridge's RESET_N is never driven from the bridge domain, because ft_clk
runs only while the bridge is out of reset (section 3.4).
``board_reset_n`` is asynchronous and enters every domain only through
``reset_sync``. It also gates PHY_RESET_N directly, because core_clk, which
clocks the PHY reset register, is stopped while the board reset is
asserted.

5 Clock crossings
=================

Every crossing uses one of the shared primitives of ``rtl/common`` or one of
the SDRAM unit's dual-clock FIFOs, as listed in the following table. ``async_fifo`` has Gray-coded pointers that move by at
most one step per source cycle, ``cdc_count`` carries a Gray event count that
steps at most once per source cycle, ``cdc_handshake`` holds its data stable
from request to acknowledgement, and ``cdc_sync`` is a two-flop synchronizer
for a level or a toggle.

==========  ==========  ==================================================  =============================================
from        to          content                                             structure
==========  ==========  ==================================================  =============================================
rx_clk[n]   core_clk    frame descriptors, which also commit frame data     ``async_fifo``, 64 entries, distributed RAM
rx_clk[n]   core_clk    frame data                                          dual-clock receive buffer EBR, read only
                                                                            behind a committed descriptor
core_clk    rx_clk[n]   freed buffer words, frames done, first pages        ``cdc_count``, one step per core cycle each
                        resolved, writes closed
rx_clk[n]   core_clk    first packets pushed to the descriptor FIFO         ``cdc_count``, one step per rx_clk cycle
core_clk    rx_clk[n]   port enable                                         ``cdc_sync``, level
core_clk    rx_clk[n]   cache sweep busy and its region index               ``cdc_sync``, level, the index held for the
                                                                            whole sweep
core_clk    tx_clk      port enable                                         ``cdc_sync``, level
core_clk    rx_clk[n]   backlog limit, walk limit                           ``cdc_handshake``
rx_clk[n]   tx_clk      ACK, NAK and receiver-not-ready requests            ``async_fifo``
rx_clk[n]   core_clk    clock activity                                      ``cdc_sync``, toggle
rx_clk[n]   core_clk    in-band link status                                 ``cdc_sync``, level
rx_clk[n]   core_clk    port counters                                       ``cdc_handshake``, snapshot
core_clk    sdram_clk   write, read and fence commands with data, per       ``sdram_queue`` per lane, a dual-clock FIFO
                        channel, main and priority lanes                    with Gray pointers through ``cdc_sync``,
                                                                            entries freed only when retired
sdram_clk   core_clk    walker read data, fence acknowledgements            ``sdram_resp_fifo`` per channel, a dual-clock
                                                                            FIFO with Gray pointers through ``cdc_sync``
sdram_clk   bridge_clk  drain data                                          ``async_fifo`` in EBR, one per channel
bridge_clk  core_clk    host commands in order                              ``async_fifo``
bridge_clk  core_clk    completion ring consumer index                      ``cdc_handshake``, bypasses the command order
bridge_clk  core_clk    bridge reset number                                 ``cdc_sync``, level, changes only while the
                                                                            bridge is held
bridge_clk  core_clk    core reset number                                   ``cdc_sync``, level, changes only while the
                                                                            core is held
core_clk    bridge_clk  completion, event, read-data and acknowledgement    ``async_fifo`` in EBR
                        records
PLL LOCK    each PLL    lock-qualified reset                                ``reset_sync``
            domain
pins        core_clk    PHY_INT_N, MDIO input                               ``cdc_sync``
pins        bridge_clk  WAKEUP_N, GPIO inputs                               ``cdc_sync`` in ``bridge_io``
pins        all         board reset                                         ``reset_sync``
==========  ==========  ==================================================  =============================================

nextpnr reports the largest routed delay between each pair of clocks but
does not constrain it, so ``scripts/check_cdc.py`` reads the routed log of
every seed and fails a seed on which a listed crossing has no routed figure,
reaches its bound, or a routed pair is not listed. A Gray pointer steps once
per source cycle, and its bits must all arrive within one source period to
avoid a value taken with two steps partly seen. The bits must also arrive
within one destination period, so that the first flop never takes a change
two edges late. Every crossing of a pair is therefore bounded by the shorter
of the two periods, as given in the following table. Pin inputs and the PLL
lock have no bound.

=======================  =======================  =========
clock                    other clock              bound
=======================  =======================  =========
rx_clk[n]                core_clk, tx_clk         8.00 ns
tx_clk                   core_clk                 8.00 ns
sdram_clk                core_clk, bridge_clk     7.50 ns
bridge_clk               core_clk                 10.00 ns
=======================  =======================  =========

Each bound holds in both directions. The receive clocks are taken at
125.0125 MHz (section 1), so their bound is 7.999 ns.

5.1 Crossings ordered by signal
-------------------------------

The SDRAM channel's link state crosses between core_clk and sdram_clk through
``cdc_sync`` in ``sdram_channel``, and some of it is a binary bus or a
pointer that jumps. These crossings are safe only through the order in which
the two sides change and sample them, so each has a bound of its own,
derived from that order. They are listed in the following table, with
T(core) = 11.11 ns and T(sdram) = 7.50 ns.

=========  =========  =======================================  ==================================  ========
from       to         synchronizer                             content                             bound
=========  =========  =======================================  ==================================  ========
core_clk   sdram_clk  ``u_sdram.u_rewind_sync``                write and priority retire counts    48.61 ns
                                                               and response read pointer, binary
core_clk   sdram_clk  ``u_sdram.u_frozen_seen``                ``frozen``                          7.50 ns
core_clk   sdram_clk  ``u_sdram.u_warm_seen``                  ``warm``                            7.50 ns
sdram_clk  core_clk   ``u_sdram.u_live_seen``                  ``sd_live``                         3.89 ns
sdram_clk  core_clk   ``u_sdram.u_rst_seen``                   channel SDRAM reset copy            22.22 ns
sdram_clk  core_clk   ``u_sdram.u_init_seen``                  ``init_done``                       7.50 ns
sdram_clk  core_clk   ``u_sdram.u_write_queue.u_ret_sync``,    retire counts and response write    41.67 ns
                      ``u_sdram.u_prio_queue.u_ret_sync``,     pointer, Gray, which jump at a
                      ``u_sdram.u_drain_queue.u_ret_sync``,    rewind
                      ``u_sdram.u_resp_fifo.u_wptr_sync``
=========  =========  =======================================  ==================================  ========

The core moves the rewind bus only while it sees the link up, and it raises
``frozen`` one core_clk edge after the last change. The SDRAM side counts
from the sdram_clk edge at which its first flop takes ``frozen``, and the
rewind pulse loads the queues with the bus as it stood five edges later.
Every bit must therefore arrive within T(core) + 5 T(sdram) = 48.61 ns. The
core moves the bus again only after it sees ``sd_live``, which rises twelve
sdram_clk edges after that sample.

``sd_live`` falls at the second sdram_clk edge of an SDRAM reset, two edges
before the channel's reset copy releases. The core must see ``sd_live`` low
no later than it sees the reset end, or the link would come up for a cycle
and take the retire counts that the reset cleared. A synchronizer can take a
change one edge late, so ``sd_live`` must arrive within 2 T(sdram) - T(core)
= 3.89 ns, with the reset's own delay taken as zero.

The reset copy asserts without waiting for an sdram_clk edge, so the write
and priority queues can clear their retire counts at the first edge after
it, less than one sdram_clk period later. The drain queue keeps its own. The core stops taking them once it sees
the reset, and a count reaches the core's copy five core_clk edges after
its first flop, through the synchronizer and the three-stage lag of
``sdram_queue`` and ``sdram_resp_fifo``. The reset must arrive within
2 T(core) = 22.22 ns of the cleared count. At a rewind the retire counts and the
response write pointer jump to the rewound value ten sdram_clk edges before
``sd_live`` rises. The core takes them only once it sees ``sd_live``, from
the value its first flop held three core_clk edges earlier, so they must
arrive within 10 T(sdram) - 3 T(core) = 41.67 ns.

``frozen``, ``warm`` and ``init_done`` are single levels. ``frozen`` falls
only after the core sees ``sd_live``, while the SDRAM side no longer reads
it. ``warm`` rises once, after the first initialization, and is read only
when a later SDRAM reset starts the power-up wait. ``init_done`` only lets
the core set ``warm``. None of them needs more than its pair's bound.

The routed log gives one delay per clock pair, and it covers these paths too,
so every listed synchronizer is held to the smaller of its own bound and its
pair's bound. ``scripts/check_cdc.py`` takes the arrival at the first flop
of each listed synchronizer, in both channels, from the detailed timing
report of the seed (``--detailed-timing-report``). A listed synchronizer
with no routed arrival fails the seed, and with ``--netlist`` one that the
netlist does not hold fails it as well.
