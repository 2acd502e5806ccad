====================
Clock and reset plan
====================

1 Clocks
========

The card runs nine clocks. Five are made by the device's four PLLs and four
arrive from the PHYs. A 25 MHz reference feeds three of the PLLs. tx_clk and
tx_clk_90 come from one PLL, and every other pair of clocks is asynchronous.
The clocks are listed in the following table.

==========  ===========  ==================================  ===========================================
clock       frequency    source                              users
==========  ===========  ==================================  ===========================================
tx_clk      125 MHz      PLL UL, CLKOP, from ref_clk_ul      MAC transmitters, ACK and NAK frames
tx_clk_90   125 MHz      PLL UL, CLKOS, 2.0 ns after tx_clk  TXC forwarding only
rx_clk[n]   125 MHz      RGMII RXC on a PCLK ball            MAC and transport receivers, buffer writes
core_clk    90 MHz       PLL UR, from ref_clk_ur             placement, tables, walker, register bus
sdram_clk   133.33 MHz   PLL LL, from ref_clk_ll             SDRAM controllers and pins
bridge_clk  100 MHz      PLL LR, from ft_clk                 bridge pins and bridge FIFOs
==========  ===========  ==================================  ===========================================

The receive clocks are within 100 ppm of 125 MHz. The LPF constrains them at
125.0125 MHz, the top of that tolerance, and constrains the four PLL inputs at
their nominal frequencies (``FREQUENCY PORT``). nextpnr derives the PLL
outputs from the divider settings. Each receive clock enters on a top PCLK
ball and drives its own primary clock net, so the design uses nine of the
device's 16 primary clocks.

No two of 125, 90 and 133.33 MHz share a VCO frequency between 400 and
800 MHz (the multiples in range are 500, 625 and 750 MHz for 125 MHz, 450,
540, 630 and 720 MHz for 90 MHz, and 400, 533.3, 666.7 and 800 MHz for
133.33 MHz), so each of them has its own PLL.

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
UL       25 MHz     1         5          25 MHz    5          625 MHz     125 MHz      125 MHz
UR       25 MHz     5         18         5 MHz     7          630 MHz     90 MHz
LL       25 MHz     3         16         8.33 MHz  5          666.67 MHz  133.33 MHz
LR       100 MHz    1         1          100 MHz   6          600 MHz     100 MHz
=======  =========  ========  =========  ========  =========  ==========  ===========  =========

Output phases are set in VCO periods. CPHASE counts whole periods and FPHASE
eighths of a period, and a CPHASE equal to the divider minus one gives zero
phase. CLKOP_CPHASE is therefore 4, 6, 4 and 5 with CLKOP_FPHASE 0. On PLL UL,
CLKOS uses CLKOS_DIV 5, CLKOS_CPHASE 5 and CLKOS_FPHASE 2, which places it
1.25 VCO periods (2.0 ns, 90 degrees) after CLKOP. The analog settings are
ICP_CURRENT 12, LPF_RESISTOR 8, MFG_ENABLE_FILTEROPAMP 1 and MFG_GMCREF_SEL 2
on every PLL.

``ecppll`` (Project Trellis 1.4-12) gives the same dividers for every PLL. It
writes CPHASE as (divider - 1) / 2 for zero phase, so its CLKOP_CPHASE
values differ from the table, but its CLKOS phase for UL (CPHASE 3 against
CLKOP 2, FPHASE 2) is the same 1.25 periods. nextpnr places each PLL at the
site of its input ball (UL, UR, LL and LR) and derives 125, 125, 90, 133.3
and 100 MHz for tx_clk, tx_clk_90, core_clk, sdram_clk and bridge_clk.

Each PLL is held in reset while the board reset is asserted
(``PLLRST_ENA = "ENABLED"``).

3 Forwarded clocks and I/O timing
=================================

Three clocks leave or enter the card with a fixed relation to their data.

TXC is driven by an ODDRX1F on tx_clk_90 with the constant pattern 1 then 0,
so each TXC edge falls 2.0 ns into its data nibble. TX_CTL and TXD leave
through ODDRX1F cells on tx_clk. The PHYs must therefore have their own
transmit delay switched off.

The SDRAM clock is driven by an ODDRX1F on sdram_clk with the constant
pattern 0 then 1. It rises half a period (3.75 ns) after the edge that
launches each command and write word from the I/O registers, so the SDRAM
samples them in the middle of their valid window. Read data returns with the
same offset, and section 3.3 gives the edge at which it is captured.

ft_clk drives PLL LR, whose feedback through the global net cancels the
clock-tree delay, so bridge_clk reaches the bridge I/O registers in phase with
ft_clk at its ball.

nextpnr does not analyse I/O timing, so each interface has the budget below.
Figures marked (a) are assumed and must be replaced by part and board data.

3.1 RGMII receive
-----------------

The PHY adds its receive clock delay, so data is centred on RXC at the balls.
Each data and control input passes a DELAYG in ``SCLK_ZEROHOLD`` mode, which
delays it to match the RXC clock-tree delay, so that the IDDRX1F needs no
hold time at the balls.

=============================================  ==========
item                                           value
=============================================  ==========
data valid before each RXC edge at the balls   1.2 ns (a)
data valid after each RXC edge at the balls    1.2 ns (a)
hold required at the balls, zero-hold delay    0 ns
setup required at the balls, zero-hold delay   below 1.2 ns, from the part data (a)
=============================================  ==========

3.2 RGMII transmit
------------------

=============================================  ==========
item                                           value
=============================================  ==========
TXC edge after data change, nominal            2.0 ns
skew between TXC and data balls                0.3 ns (a)
setup at the PHY                               1.7 ns
hold at the PHY                                1.7 ns
PHY requirement, setup and hold                1.0 ns (a)
=============================================  ==========

3.3 SDRAM
---------

Let x be the output delay of the I/O registers plus the flight time to the
SDRAM and back, assumed between 3.0 and 5.0 ns (a) with 0.5 ns of flight each
way (a). A command launched at sdram_clk edge 0 reaches the SDRAM at 0.5 ns
plus the output delay, and the SDRAM clock edge that samples it comes 3.75 ns
later. The parts are assumed to need 1.5 ns setup and 0.8 ns hold (a), so
command and write data have 3.75 ns less the clock-to-data skew on each side.

With CAS latency 3 and an SDRAM output window from 5.4 ns after one clock
edge (tAC) to 2.7 ns after the next (tOH) (a), read data is valid at the
balls from 31.65 ns + x to 36.45 ns + x after the edge that launched the READ
command. The input registers capture it at edge 5 (37.5 ns), which leaves
5.85 ns - x for setup and x - 1.05 ns for hold before the register's own
setup and hold are taken off. For x between 3.0 and 5.0 ns both margins are
at least 0.85 ns. The controller must therefore find the read word in
``dq_in`` after the fifth sdram_clk edge that follows the edge registering the
READ command in the I/O cells (CAS latency plus two).

3.4 Bridge
----------

Every timed bridge signal passes through a register in the I/O cell of its
ball, clocked by bridge_clk, so both directions rest on the cell's figures and
not on fabric routing. DATA and BE use an output, a tristate and an input
register in one cell, WR_N, RD_N, OE_N and SIWU_N an output register, and
TXE_N and RXF_N an input register. The bridge logic presents each output one
cycle ahead, at the D input of its register. The budget is taken from the
bridge's CLK pin, and the FPGA's edge follows it by the clock flight time,
because PLL LR puts bridge_clk in phase with ft_clk at the FPGA ball. The
figures and the margins derived from them are listed in the following table.

=======================================================  ===============
item                                                     value
=======================================================  ===============
bridge output valid after CLK, min to max                1.0 to 7.0 ns (a)
bridge output disable after CLK, max                     7.0 ns (a)
bridge setup and hold requirement                        1.0 ns, 0 ns (a)
flight time of CLK and of each signal                    0.3 ns (a)
I/O output and tristate register, clock to ball          2.5 to 4.5 ns (a)
FPGA input setup margin, before the cell's setup         3.0 ns
FPGA input hold margin, before the cell's hold           1.0 ns
setup margin at the bridge                               3.9 ns
hold margin at the bridge                                3.1 ns
turnaround, FPGA release to bridge drive                 8.0 ns
turnaround, bridge release to FPGA drive                 5.5 ns
=======================================================  ===============

Input data launched at a CLK edge reach the FPGA ball 1.3 to 7.3 ns later,
and the capturing edge comes one period after the FPGA's edge, at 10.3 ns.
An output launched at the FPGA's edge (0.3 ns) reaches the bridge 3.1 to
5.1 ns after the CLK edge, which leaves 10 - 5.1 - 1.0 = 3.9 ns of setup and
3.1 ns of hold. The input register's own setup and hold with the
PLL-compensated clock come from the part data (a). If its hold exceeds 1.0 ns,
a DELAYG on the inputs moves margin from setup to hold.

The bus changes direction with a cycle to spare each way, and each gap is
taken at the ball of the new driver. The tristate register releases DATA at
one edge, and the FPGA's drivers are off at the bridge 5.1 ns after that CLK
edge. OE_N falls from the next edge and reaches the bridge 13.1 ns after the
first CLK edge at the earliest, so even a bridge that drives as soon as OE_N
falls leaves a gap of 8.0 ns. After a read, OE_N rises at one edge, and the
bridge samples it at the next and has released DATA at the FPGA ball 7.3 ns
after that CLK edge. The tristate register drives again from the following
edge, 12.8 ns after the same CLK edge at the earliest, a gap of 5.5 ns.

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
released synchronously by ``reset_sync`` (three flip-flops). Logic uses the
released reset synchronously, except the bridge I/O registers (section 3.4). A domain leaves reset only when its clock is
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
domains run. No interface accepts a transfer while the logic behind it
is in reset.

A port's descriptor FIFO and its count of first packets have a reset of their
own. A port loss holds the receive domain at once, but this reset only after
the placement engine has popped every descriptor and posted every completion
of the port, because the FIFO holds the admitted writes that the engine must
abort. The write side is reset by ``reset_sync`` in rx_clk[n] and the read
side by its ``cdc_sync`` copy in core_clk, and the port comes up no earlier
than one core cycle after the reset was requested.

The bridge carries each reset into the other domains of its crossings
through ``reset_sync``, as listed in the following table. The copy asserts
at once and holds its side of every crossing at zero, so that side is clear
at its first edge, well before the three-edge release of the domain in
reset.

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
``reset_sync``.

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
core_clk    rx_clk[n]   freed buffer words, frames done, writes closed      ``cdc_count``, one step per core cycle each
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
core_clk    bridge_clk  completion, event, read-data and acknowledgement    ``async_fifo`` in EBR
                        records
PLL LOCK    each PLL    lock-qualified reset                                ``reset_sync``
            domain
pins        core_clk    PHY_INT_N, MDIO input                               ``cdc_sync``
pins        bridge_clk  WAKEUP_N, GPIO inputs                               ``cdc_sync`` in ``bridge_io``
pins        all         board reset                                         ``reset_sync``
==========  ==========  ==================================================  =============================================

nextpnr reports the routed delay of each path between two clocks but does not
constrain it. The bound that each crossing needs (for a Gray pointer, less
than one destination period of skew between its bits) must be read from the
routed report until a constraint carries it.
