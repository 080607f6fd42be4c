release-1.1-unchanged: release 1.1 through the shared scripts that the compact outline changed
==============================================================================================

The compact outline has its own configurations (flow/tile_compact,
flow/top_compact, signoff/vfma_*_compact.toml), but five of release 1.1's
scripts had to take its settings. Each reads a variable that only the compact
configuration sets, and without it does what it did before:

.. list-table::
   :header-rows: 1

   * - File
     - Change
     - Stage
   * - flow/tile/outline.tcl
     - ``TILE_DIE_HEIGHT`` fixes the die height, the width following from the utilization
     - tile floorplan
   * - flow/top/plan.tcl
     - ``TOP_COLUMN_CHANNEL`` and the other channel and band widths; the outer columns' stage 0 gates and their registers by name
     - every top stage from the floorplan
   * - flow/top/band_place.tcl
     - ``TOP_OPERAND_ROWS``; decode's and the control pipeline's registers two and twelve rows under the operand rows (10 and 20 rows from the top, as before, at eight rows)
     - top placement
   * - flow/top/clock_trunk.tcl
     - ``TOP_TAP_RULE`` takes the trunk's rule off the tap nets
     - top clock tree
   * - flow/top/cts_repair.tcl
     - ``TOP_OUTER_GATE_PAD`` pads the outer columns' gate clocks; a report of the outer gate enables (FLW-0824) in every run
     - top clock tree
   * - flow/tile/views.sh
     - the tile's configuration and work folder from make (``TILE_CONFIG``, ``TILE_WORK``), release 1.1's by default
     - tile views

On commit 96b2df5 (the scripts as in 00f54dd), release 1.1 was rebuilt
through each changed stage in a build folder of its own, at the release's
thread counts (eight for the tile, twelve for the top), and compared with run
release-1.1 by the checksums that the flow prints for each database:

.. list-table::
   :header-rows: 1

   * - Stage
     - release-1.1
     - Rebuilt
   * - tile 2_1_floorplan
     - 6c8f4ff7a31cdc099637
     - 6c8f4ff7a31cdc099637
   * - top 2_1_floorplan
     - e772198bad539d972194
     - e772198bad539d972194
   * - top 3_5_place_dp
     - 58a1b76d6bb9b2562650
     - 58a1b76d6bb9b2562650
   * - top 4_1_cts
     - b5a102dc168436c34390
     - b5a102dc168436c34390

Every top stage in between (synthesis, macro placement, taps, grid, the
placement steps) gave the release's checksum too. ``flow/tile/views.sh`` was
run on a copy of run release-1.1's routed tile, and its SS, TT and FF views
are byte for byte those of run release-1.1. The stages after the clock tree
read none of the changed scripts, so ``make signoff`` still builds release
1.1's databases. The top's tree stage now also prints four FLW-0824 lines,
which change no database.
