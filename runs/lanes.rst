Lane count
==========

LANES is set once, to 12, 14 or 16, whichever brings the placed total nearest
460,000 cells. The tile's count comes from run tile-1, and the top's own
count from the top's first placement on a hand-written tile abstract (top-0
in the top's records), both without fill, decap and tap cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Cells
   * - tile, synthesized
     - 29,868
   * - tile, placed
     - 29,713
   * - tile, after the tree and repair
     - 31,048
   * - top's own, synthesized
     - 6,836
   * - top's own, placed and repaired
     - 17,514

.. list-table::
   :header-rows: 1

   * - LANES
     - Total after the tree (tiles × 31,048 + 17,514)
     - Distance from 460,000
   * - 12
     - 390,090
     - −69,910
   * - 14
     - 452,186
     - −7,814
   * - 16
     - 514,282
     - +54,282

With the placed tile (29,713) instead, the totals are 433,496 for 14 lanes
and 492,922 for 16, and 14 is still the nearer. Scan hold buffers and routing
repair only add to the tile, which moves 16 further away. LANES is 14: seven
columns of two tiles, a 896-bit vector, and 14, 28 or 56 multiply-adds per
cycle by format.
