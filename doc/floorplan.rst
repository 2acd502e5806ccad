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
ports_left      (2, 1) to (63, 30)  ports 0 and 1: receivers, buffers, transmitters,
                                    port counters
ports_right     (64, 1) to          ports 2 and 3: receivers, buffers, transmitters,
                (124, 30)           port counters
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
