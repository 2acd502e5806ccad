.. ============================================================================
.. floorplan.rst : unit regions of the LFE5U-85F image
.. ============================================================================

=========
Floorplan
=========

1 Device and regions
====================

The LFE5U-85F in the CABGA554 package is a grid of 126 x 95 tiles. Its block
RAMs lie in four rows, at y = 22, 46, 70 and 82, and its I/O banks on the four
edges. The pin plan puts the four RGMII ports and their management pins on
the top edge, SDRAM channel A on the left edge, channel B on the right edge
and the bridge on the bottom edge. The floorplan follows the pins: each unit
is placed in a rectangular region beside the pins or the block RAM row it
uses, and the core fills the middle of the die. ``constraints/floorplan.py``
creates the regions and assigns every cell by its instance name before
placement. A unit's reset copy is placed in the unit's region. A cell that no
rule names is placed freely, which applies only to the reset copies that
serve units in several regions, to a few quasi-static setting registers of
the top level and to the PHY management registers, whose pins are spread
along the whole top edge.

The regions are listed in the following table, with corners given as
(x0, y0) to (x1, y1) in tiles.

==============  ==================  ====================================================
region          corners             units
==============  ==================  ====================================================
ports_left      (2, 1) to (63, 40)  ports 0 and 1: receivers, buffers, transmitters,
                                    port counters
ports_right     (64, 1) to          ports 2 and 3: receivers, buffers, transmitters,
                (124, 40)           port counters
sdram_a         (1, 8) to (30, 84)  SDRAM channel A and its response register
sdram_b         (96, 8) to          SDRAM channel B and its response register
                (125, 84)
core            (22, 28) to         region table, translation cache and walker, write
                (104, 80)           path, main-lane stages of both channels, register
                                    bus hops, ECC and walk counters
core_left       (22, 28) to         placement engines 0 and 1 with their descriptor
                (66, 80)            stages, inside the core region
core_right      (60, 28) to         placement engines 2 and 3 with their descriptor
                (104, 80)           stages, inside the core region
host            (16, 74) to         host unit, completion, walker-read, quiesce and
                (110, 94)           event stages, priority-lane stages of both channels
bridge          (36, 80) to         bridge and its pin logic
                (90, 94)
==============  ==================  ====================================================

2 Reasons
=========

2.1 Ports
---------

Each receiver runs on its own RX clock from a PCLK ball of the top edge, and
its buffer of 4,096 x 36 bits takes eight block RAMs of row 22. Placing the
receiver, its buffer and its transmitter under the pins keeps the RGMII input
registers, the 125 MHz receive logic and the buffer write port within a few
tiles of each other. The core reads the buffers from the top of the core
region, one row of tiles below.

The port regions reach down to y = 40 and so share the top rows of the core
region. Ending at y = 30 they held 71 % of their LUTs, and the static placer
could not finish placement on some seeds (section 5).

2.2 SDRAM channels
------------------

Each channel sits beside its 3.3 V bank. The command and data registers are
in the I/O cells, and the engine's 133 MHz paths stay inside the edge region.
The main and priority lanes enter through registered stages, and the
responses leave through a register beside the channel, so every path between
a channel and the rest of the core starts or ends at a register. A stage is
placed in the region of the unit that drives it (the main lanes in the core,
the priority lanes in the host region), because yosys names the logic in front
of its registers after the stage, and a stage placed beside the channel drew
the host unit's lane merge to both edges of the die (place-and-route run 6).

2.3 Core
--------

The core region holds the two loops that set the 90 MHz margin of the
design.

- The translation cache's tag compare, arbitrated among the four engines,
  feeds the walker's state. The cache's 32 block RAMs take rows 46 and 70,
  and its lookup pipeline, the walker and the four engines' lookup requests
  are placed between those rows, so the compare, the arbitration and the
  walker state stay within the middle of the die.
- The region table's SECDED decode feeds each engine's 64-bit bounds check
  and byte rotator. The table's 32 block RAMs share rows 46 and 70 with the
  cache, and the decode is registered before the check, so the check and the
  rotator start from registers in the same region.

Each placement engine is confined to the half of the core on the side of its
port. With the whole core open to them, the static placer spread an engine's
logic over up to 75 tiles, and its record-kind decode ran across the die and
back within one cycle (place-and-route runs 10 to 12). The halves overlap by
seven columns in the middle, where the cache and region table take the
engines' requests.

The write path sits in the core because its five requesters are there. Its
two output lanes cross to the channels through the stages of section 2.2.

2.4 Host
--------

The bridge pins are on the bottom edge, with the data bus split between its
left and right corners, and the host unit's five block RAMs are in row 82.
Since the bridge drives its pins from I/O-cell registers, its pin sequencer
must reach both corners in one cycle, so the bridge has a region of its own
in the middle of the edge. Every handshake between the host unit and the core crosses a
registered stage placed in the host region: the completions of each engine,
the walker's reads, the quiesce answers and the ECC events. The register bus
leaves the host unit from a register and crosses the core through two
registered hops, so no ready signal runs through both the host unit and
another unit in one cycle. The region was widened over the core region in
place-and-route run 3, and the overlap let host logic spread into the core's
routing, so it was returned to the bottom edge.

3 Boundaries
============

Every signal that crosses between regions on core_clk leaves a register on
one side. The crossings are listed in the following table.

==============================  ========================  ==================================
signal group                    from, to                  register
==============================  ========================  ==================================
frame descriptors               ports, core               descriptor FIFO output register,
                                                          then a one-entry stage in core
completions                     core, host                engine's completion register, then
                                                          a one-entry stage in host
completions posted              host, core                registered in host
walker reads                    core, host                two-entry stage in host
priority and main lanes         host or core, channels    two-entry stages in host and core
channel responses               channels, all             register beside each channel
register bus requests and       host, core, ports         host unit output register and one
answers                                                   hop register in core for each
                                                          direction, answer registers in
                                                          each target
settings and port status        host, ports               one register each way
quiesce request and answers     host, core                host state register, answers
                                                          registered in host
region writes and sweeps        host, core                host state register, ready
                                                          registers in the table and cache
==============================  ========================  ==================================

4 Results
=========

The place-and-route runs of this floorplan, with the figures of every clock
on every seed, the paths that set them and the changes that followed each
run, are recorded in ``runs/pnr/README.md``. With the engine halves, every
clock meets its constraint on all four seeds on the RTL of commit 0e985dc
(run 15), and on three of four seeds on the last RTL (run 17), and every
clock crossing stays within the bound of the clock plan.

5 Region fill
=============

5.1 Capacity
------------

The capacity of a region is counted in logic tiles (PLC2 in the Project
Trellis tile grid of the LFE5U-85F, whose rows and columns nextpnr-ecp5 uses
as y and x). The logic tiles take columns 2 to 124 of rows 2 to 93, less the
multiplier rows (y = 10, 34 and 58) and the block RAM rows (y = 22, 46, 70
and 82), 10,455 tiles in all. A tile holds four slices (A to D) of two LUTs
and two flip-flops. The slice and tile checks of nextpnr-ecp5 (ECP5
architecture, function ``slices_compatible``) add the following rules, which
were also checked against the tool's bel list for the 85k part.

- The two LUTs of a slice are both carry or both not.
- A distributed RAM (TRELLIS_DPR16X4) stores in the four LUTs of slices A and
  B and writes through slice C, whose two LUTs it blocks. It counts as six
  LUTs, and a tile holds one.
- The eight flip-flops of a tile share one clock and one LSR net, and the two
  of a slice share one clock enable.

The block RAM rows hold 52 DP16KD sites each and the multiplier rows 52
MULT18X18D sites each.

5.2 Fill of the regions
-----------------------

The fill of each region is listed in the following table for the netlist of
commit bcf97be (synthesis key 2c4926e1635dbe41) and the corners of section 1.
The table is generated by ``scripts/region_fill.py``, which reads the
netlist, the region and prefix tables of ``constraints/floorplan.py`` and the
tile grid, and applies the rule of the pre-place hook that moves a LUT into
the region of the register it feeds. LUT % counts logic, carry and
distributed RAM LUTs against eight per tile. A region that contains another
(core contains both engine halves, host contains the bridge) is also given
with the cells of the contained regions. The 300 flip-flops beside a pad are
left out, because nextpnr moves them into I/O logic.

===========  =====  =====  =====  =======  =====  ====  ====  =====  =======  =====  ====  ====================  ============  ===========
region       tiles  logic  carry  RAM LUT  LUT %    FF  FF %  DPRAM  DPRAM %    EBR  MULT  nested regions        nested LUT %  nested FF %
===========  =====  =====  =====  =======  =====  ====  ====  =====  =======  =====  ====  ====================  ============  ===========
ports_left    2232   4350   2282     2820   52.9  7917  44.3    470     21.1  16/27  0/56  -                                -            -
ports_right   2196   4328   2278     2820   53.7  7916  45.1    470     21.4  16/25  0/48  -                                -            -
sdram_a       2030   1491    580      474   15.7  2943  18.1     79      3.9   4/48  0/36  -                                -            -
sdram_b       2030   1485    580      474   15.6  2942  18.1     79      3.9   4/48  0/36  -                                -            -
host          1805   2153    516      138   19.4  2460  17.0     23      1.3   0/41   0/0  bridge                        28.8         25.0
bridge         715    782    264      312   23.7  1156  20.2     52      7.3   5/23   0/0  -                                -            -
core          4067   5430    204        0   17.3  5269  16.2      0      0.0  64/72  0/72  core_left+core_right          56.8         40.4
core_left     2205   3086   1542     1788   36.4  3941  22.3    298     13.5   0/40  0/40  -                                -            -
core_right    2205   3103   1542     1788   36.5  3940  22.3    298     13.5   0/38  0/36  -                                -            -
none             -    965     82        0      -   909     -      0        -      0     0  -                                -            -
===========  =====  =====  =====  =======  =====  ====  ====  =====  =======  =====  ====  ====================  ============  ===========

5.3 Fill limit
--------------

The LUT fill of every region, with the regions it contains, must stay at or
below 60 % (``scripts/region_fill.py NETLIST --limit 60`` fails above it).
The static placer spreads the cells of a region to a target density of 70 %,
so a region below the limit keeps a share of its tiles free of logic for the
cells that are legalised last. Before run 21 the port regions ended at
y = 30 (1,674 and 1,647 tiles) and held 70.6 and 71.5 % of their LUTs, 59
and 60 % of their flip-flops and a distributed RAM in 28 % of their tiles.
Every other region was below 37 %, or 57 % with the regions it contains.

5.4 Placement that never finishes
---------------------------------

Strict legalisation of the static placer moves every cell to a legal bel of
its own region, larger clusters first, and can displace only cells outside a
cluster. It has no limit on its search. A cell for which no legal bel is left
is tried for ever, and the log ends at ``Strict legalising N cells...``. This
was also seen on a small design whose 32-bit carry chain was constrained to a
region two tiles wide.

With the port regions ending at y = 30, every seed that placed left global
placement at 14 to 16 % COMB overlap, against 10 to 11 % with the present
corners after a normal global placement, and legalisation had to move more
cells (the HPWL rose by 86,000 to 113,000 in it, against 53,000 to 61,000).
Because a tile takes the clock and LSR net of the first flip-flops placed in
it, and a
distributed RAM needs slices A to C of one tile, a crowded region runs out of
such tiles long before it runs out of LUTs. Seeds 1 and 2 of run 18 were
placed again with the same netlist and arguments. Both repeated run 18 to the
iteration and stopped in legalisation, and the cells left unplaced were then
read from the running tool. The set did not change over several minutes. The
following table lists what the legaliser could not place, with seed 6 of a
trial on the netlist of run 17.

===========  ==========  ======  =====================================  ==================================
seed         global      cells   cells without a legal tile             what ports_right had left
             iterations  left
===========  ==========  ======  =====================================  ==================================
run 18, 2    654         17,772  10 flip-flops of port 2's received     no tile without flip-flops (0 of
                                 byte count (clock rgmii2_rxc, LSR      1,647), and the one tile with
                                 from the frame check)                  their clock and LSR full
run 18, 1    1,313       38,031  11 distributed RAMs of ports_right     no tile with slices A to C free
                                                                        (0 of 1,647)
run 17       1,359       38,065  18 distributed RAMs of ports_right     no tile with slices A to C free
netlist, 6                                                              (0 of 1,647)
===========  ==========  ======  =====================================  ==================================

Seeds that did place ended just as close to the limit. On seeds 1, 3 and 4
of run 19, 1.2 to 1.9 % of the tiles of ports_right held no flip-flop after
placement. With the port regions reaching y = 40, 5.6 to 8.1 % of the port
region tiles held none (trial seeds 1 and 2 on the netlist of commit
bcf97be), and the final legalisation took less than 30 s. The tiles of the
engine halves with slices A to C free went down from 6 to 9 % to 3 to 4 % in
the same placements, because the port regions now share the top rows of the
core region. On the four routed trial seeds the worst core_clk path lay in
the translation cache and walker (10.14 to 10.65 ns), where run 17 had it in
an engine on two of its four seeds.

5.5 Stall of global placement
-----------------------------

The static placer legalises the block RAMs once their overlap is below 15 %.
On some seeds the block RAM overlap stays at 15.6 % (about 17 of the 109
DP16KD stacked) for hundreds or thousands of iterations while the logic
keeps spreading. This preceded six of the seven stops in legalisation of
runs 8 to 18, and seed 2 of run 19 never left it (7,464 iterations in 80
minutes). The corners of the port regions do not prevent it. Seed 8 on the
netlist of commit bcf97be held the block RAM overlap at 15.6 % until
iteration 1,721 with the present corners, against about 480 on other seeds,
and then placed. A stall that does not end can still occur.
Fixing every block RAM at the site it had on seed 4 of run 19 removed the
stall on every trial seed, but core_clk fell to between 90.33 and 99.11 MHz
on seeds 1 to 4, so the block RAMs are left to the placer.
