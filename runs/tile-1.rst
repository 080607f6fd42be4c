tile-1: first synthesis, placement and trial clock tree of the tile
===================================================================

This run took the first complete tile RTL (commit 275aa8f, eight scan ports)
through synthesis, floorplan, placement and a trial clock tree, with the scan
chains left unstitched. It decided the synthesis settings, the tile outline,
the lane count (see lanes) and the next clock work.

Synthesis
---------

With the hierarchy kept (``SYNTH_HIERARCHICAL = 1``) the tile came to 53,133
cells and 6,070 um², because each 108-bit compressor row of the multiplier is
its own module and about 2,900 of its inputs stayed tied to constants that
synthesis could not propagate across the module boundary. A minimum keep size
of 1,000 gave 40,514 cells. Flat synthesis (slang, ``ABC_AREA = 1``,
``-noabc``, no adder map) gave 29,868 cells and 3,632 um² (3,823 um² once the
flops are scan flops), with every cycle positive. The flat setting stands.

The review's R8 case holds: the tile has 2,626 flops, and its cells are
3,818 um² after placement, against the plan's 3,800 um².

Placement
---------

The outline script sized the core to 66.312 by 99.900 um (die 68.472 by
102.060 um) at 58%, and placement reached 58.1%. Worst setup slack per cycle
at SS (ps, from the flow's stage table):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Synthesized
     - Placed
     - After tree and repair
   * - in_* to s1
     - +91.9
     - +35.9
     - −1.7
   * - 2
     - +244.0
     - +42.7
     - +7.6
   * - 3
     - +303.7
     - +164.9
     - +133.1
   * - 4
     - +215.0
     - +45.7
     - +8.5
   * - 5
     - +212.5
     - +19.1
     - +1.8
   * - 6
     - +250.3
     - +51.3
     - +24.4
   * - s6 to out
     - +421.4
     - +400.0
     - +387.8

The tile is within 2 ps of the period after the trial tree, inside the 5%
(47 ps) that this stage allows, so no RTL path was sent back. Cycle 3 has
about 120 ps more than the others, and logic can move into it later. Hold
after repair was +10.1 ps at FF. SLVT was 7.5% of cells. An earlier RTL
snapshot had missed by 261 ps in cycle 1 (``in_format``
through 33 levels of the unpack logic to the sticky count) and by 163 ps in
cycle 4 (the adder's carry into the anticipated count), which the RTL then
fixed by computing shift versions per format in cycle 1 and moving the count.

Trial clock tree (R10)
----------------------

The stock tree builder with LVT buffers gave 275 to 350 ps from the tile's
clock pin at SS, with 75 ps of skew, against the plan's 220 ps share. About
45 ps went into the BUFx2 driver modelled at the pin, 110 ps into three root
levels to the 16 clock gates, 25 to 30 ps into the gate and 120 to 170 ps
into three levels under each gate (the stage 2 gate drives about 1,100
flops). Wider clusters, a larger clock gate and one cluster for the gates did
not help. SLVT clock buffers gave 231 to 313 ps. The tile's clock structure is
being redesigned, as the plan provides, with the real driver of the top's
column tap modelled at the pin and the clock gates cloned by region.

Not run or not checked
----------------------

Scan stitching (the tile needs nine chains, which the RTL then got), routing,
and the sign-off command's timing on this database.
