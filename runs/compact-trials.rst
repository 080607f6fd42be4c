compact-trials: the compact top placed on the tile's early abstract
===================================================================

Before the compact tile was routed, the compact top was placed twice on the
abstract and timing views that ``make OUTLINE=compact tile-early-views`` writes
from the compact tile's global placement (flow settings of commit 03aa980 with
the changes named below, six and four threads, build folders of their own).
These views carry no clock tree in the tile, so their timing was not used for
any decision. The trials served the floorplan, the band placement and the
first run of the tree stage's new code.

Trial 1 took 9.5 um column channels (a 76.032 um pitch): die 555.498 × 218.700
um, 121,487 um², 2.54:1. The floorplan counts of release 1.1 then showed that
a channel needs far less than that (at most 201 crossing nets against 721
vertical tracks at 11.232 um), so trial 2 took the 74.304 um pitch, 7.776 um
channels and a die of 545.130 × 218.700 um (119,220 um², 2.49:1), the outline
that the specification now derives.

Nine rows of operand registers
------------------------------

``scripts/floorplan_counts.tcl`` on each placed top (section ``registers``)
measured how far detailed placement moved the stage 0 operand registers from
their pins:

.. list-table::
   :header-rows: 1

   * - Placement
     - Rows
     - Pin spacing (mean, least)
     - Moved over one site
     - Largest move
     - Mean move
   * - release-1.1 (base, 3_5_place_dp)
     - 8
     - 0.175, 0.144 um
     - 1,235 of 2,688
     - 3.039 um
     - 0.245 um
   * - trial 1 (9.5 um channels)
     - 9
     - 0.171, 0.144 um
     - 1,265 of 2,688
     - 2.499 um
     - 0.178 um
   * - compact-top-1 (7.776 um channels)
     - 9
     - 0.171, 0.144 um
     - 1,237 of 2,688
     - 2.271 um
     - 0.154 um

Nine rows shorten the moves by a quarter, though about as many registers still
move by a site or more, where the pins bunch at 0.144 um.

The tree stage
--------------

Trial 2's tree stage was the first run of the outer columns' clock pad in
flow/top/cts_repair.tcl. It stopped::

    [ERROR FLW-0823] No stage 0 operand registers in lane 0

The registers were looked up with ``get_cells`` on a pattern with escaped
brackets, which matched nothing. They are now found by name in the database,
one at a time (``top_plan::lane_operand_registers`` in flow/top/plan.tcl). The
second attempt ran the pads as meant::

    [INFO FLW-0820] Lane 0 stage 0 operand gate: enable slack -55.0 ps before its pad, -41.0 ps after, gate clock 499.5 to 514.8 ps, registers 82.3 ps
    [INFO FLW-0820] Lane 1 stage 0 operand gate: enable slack -45.4 ps, pad taken out again (registers -53.0 ps with it)

Lane 1's pad came out because its registers read −53 ps into the tile on the
early views, which have no tile clock. The same check on the routed tile's
views kept all four pads (run compact-top-1).
