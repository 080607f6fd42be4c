compact-tile-1: the tile in the compact outline
===============================================

This run built the lane tile of the compact outline from synthesis (RTL of
commit 0e046f1, flow settings of commit 03aa980, eight threads). The netlist is
the released one (29,730 cells, 3,783.0 um² with scan flops). The outline script
fixed the die height at 92.88 um and sized the width from the cell area at 65%::

    [INFO FLW-0710] Tile cells 29730, flops 2674, cell area 3783.0 um2 with scan flops
    [INFO FLW-0711] Tile core 64.368 x 90.720 um at 65%, die 66.528 x 92.880 um

The die is 6,179.1 um² (limit 6,200). The floorplan check reads 64.8% of the
core at the floorplan against the outline's own 65%.

.. image:: compact-tile-1-route.png
   :alt: The routed compact tile of run compact-tile-1, cells and signal wiring without the supply straps

Judged before routing
---------------------

Global placement at a density of 0.72 ended at 69.4% with 2.3% of cell
inflation, against 61.7% and 1.9% for the released tile at 0.65. The clock
tree stage's repair took setup from −15.3 ps to +0.2 ps. Global routing had
no overflow on any layer, and the use of M2 and M3 rose by about four and two
points, well under the 64% on M3 that the plan allowed for:

.. list-table::
   :header-rows: 1

   * - Global route
     - Released tile (release-1.1)
     - Compact tile
   * - M2 usage
     - 43.9%
     - 48.1%
   * - M3 usage
     - 55.9%
     - 58.0%
   * - M4, M5, M6 usage
     - 10.2%, 20.4%, 0.2%
     - 11.3%, 17.8%, 0.3%
   * - Overflow
     - 0
     - 0
   * - Wire length
     - 199,709 um
     - 187,492 um
   * - Setup before and after repair
     - −31.2 to +0.5 ps
     - −33.5 to +0.1 ps
   * - Hold after repair
     - +10.0 ps
     - +10.0 ps

The worst paths at global routing were the normalizer's stage 4 shift region
copies in both tiles, so routing went ahead.

Routed
------

Detailed routing took 16 minutes and five iterations (7,466, 875, 681, 29 and
0 violations). The setup ECO stage swapped one buffer to SLVT (worst setup
9.57 ps at SS on the flow's extraction, margin 3 ps). The tile's own checks
passed on the final database: no register over 64 loads (61 at most), SLVT
8.4% of 30,506 cells, ten chains of at most 268 flops, and the scan shift
simulation through every chain.

Sign-off (``signoff run signoff/vfma_tile_compact.toml -j 3``, commit 03aa980)
passed every check but ``record``, which only asks for a first run with
``--record``; that run is the release run's::

    figures: synth_cells=29730 die_area_um2=6179.1 core_area_um2=5839.5 cell_area_um2=3878.2
      wire_length_um=1.4163e+05 power_mw=14.364 period_ns=0.943 setup_slack_ns=0.01091 hold_slack_ns=0.006151
    SIGNOFF FAIL vfma_tile_compact (not signed off): 27 passed; failed: record; ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Released tile (release-1.1)
     - Compact tile
   * - Die
     - 68.256 × 101.520 um, 6,929.3 um²
     - 66.528 × 92.880 um, 6,179.1 um²
   * - Utilization, floorplan and final
     - 58.1%, 59.8%
     - 64.8%, 66.9%
   * - Routed wire length
     - 153,789 um
     - 141,631 um
   * - Setup at SS, extracted
     - +6.1 ps
     - +10.9 ps
   * - Hold at FF, extracted
     - +4.6 ps
     - +6.2 ps
   * - Clock tree paths in the SS view
     - 176 to 233 ps
     - 166 to 223 ps

The shorter tile gives shorter wires and a tree about 10 ps faster, so the
denser placement costs no slack. The top balances its registers to the compact
tile's insertion (202 ps where the released top used 212 ps).
