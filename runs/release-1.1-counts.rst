release-1.1-counts: floorplan counts on release 1.1's top
=========================================================

A smaller outline has to be sized from what the released top actually holds,
so we counted it. The figures below come from the released databases of run
release-1.1 (commit 3a136bf): ECO 1's routed top for everything, and the top's
placement stages for the operand port registers. Nothing was rebuilt or
changed. scripts/floorplan_counts.tcl only reads a database and prints one
``counts:`` line per figure, and it fails when it finds no tiles, no rows, no
routed wires or an operand port without a register.

What was run
------------

``RESULTS`` stands for run release-1.1's
``flow/top/results/asap7/vfma_top``. Each command ran at two threads, the
first in 13 s and the others in under a second::

    CHECK_ARGS="$RESULTS/eco1/6_final.odb" \
      openroad -no_splash -threads 2 -exit scripts/floorplan_counts.tcl
    CHECK_ARGS="$RESULTS/base/3_5_place_dp.odb outline registers" \
      openroad -no_splash -threads 2 -exit scripts/floorplan_counts.tcl
    CHECK_ARGS="$RESULTS/base/3_3_place_gp.odb registers" \
      openroad -no_splash -threads 2 -exit scripts/floorplan_counts.tcl

``scripts/floorplan_counts.tcl DESIGN.odb [SECTION ...]`` does the same from
the shell. A DEF also works when ``TILE_LEF`` names the tile's abstract, and
ECO 1's DEF gave the same figures as its database. Some of the lines::

    counts: die width_um=577.962 height_um=235.980 area_um2=136387.5 aspect=2.449 core_margin_um=1.080 row_height_um=0.270
    counts: channel_wires channel=2 layer=all nets=1105 crossing_north=201 crossing_south=119
    counts: region region=north rows=38 row_area_um2=5373.3 cells=15905 cell_area_um2=2264.8 utilization=42.1%
    counts: hold source=all cells=7174 area_um2=700.4
    counts: operand_registers column=all registers=2688 moved_over_one_site=1236 displacement_um max=3.039 mean=0.245

How the figures are taken
-------------------------

The core outside the tiles is split into regions. The west region runs from
the core's west edge to the first column over the full height. The north band,
the south band and the middle channel run from the first column to the core's
east edge. Each column channel lies between two tiles in both tile rows but
stops at the middle channel, and the strip east of the last column is its own
region. A cell belongs to the region that holds its centre. Fill, decap and tap
cells and the tiles are not counted, so utilization is logic cell area over
the area of the rows in the region. A cell that drives a clock net is counted
as a clock cell, and ICGs are too. The region totals add up to 4,104.2 um²,
against the 4,104.1 um² of cell area that sign-off reports for the top.

Wires are read segment by segment from every routed net except the supplies.
A net counts as crossing a channel when one of its vertical segments in the
channel passes a cut at mid-height of the north or the south tile row. This is
what takes tracks. Any vertical piece, including the pin access of the
channel's own buffers, counts towards the "any vertical" figure, so that figure
is much larger. Tracks are the lines of the track grid between the two tile
edges. No allowance is made for straps, blockages or pin access.

An operand register is the scan flop found behind an ``operand_a``,
``operand_b`` or ``operand_c`` port through buffers, inverters and hold cells.
Its displacement is the distance in x from its centre to the centre of its pin.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
   * - Tile (placed)
     - 68.256 × 101.520 um (6,929.3 um²), 14 tiles in 7 columns
   * - Column pitch
     - 79.488 um
   * - Column channel
     - 11.232 um, all six
   * - Middle channel
     - 10.800 um (y 112.320 to 123.120 um)
   * - North band, core edge to tile edge
     - 10.260 um (38 rows)
   * - South band, core edge to tile edge
     - 9.720 um (36 rows)
   * - West region
     - 26.568 um (x 1.080 to 27.648 um)
   * - East of the last column
     - 4.050 um
   * - Die
     - 577.962 × 235.980 um (136,387.5 um²), 2.449:1

Column channels
---------------

M2, M4 and M6 run horizontally in this kit, and no net has a vertical segment
on them in any channel. Each channel has 312 grid lines on M3, 234 on M5 and
175 on M7, 721 in all.

.. list-table:: Nets crossing each channel
   :header-rows: 1

   * - Channel
     - North cut M3
     - M5
     - M7
     - All
     - South cut M3
     - M5
     - M7
     - All
     - Any vertical
   * - 1
     - 96
     - 44
     - 37
     - 177
     - 78
     - 11
     - 40
     - 129
     - 969
   * - 2
     - 117
     - 47
     - 37
     - 201
     - 81
     - 13
     - 26
     - 119
     - 1,105
   * - 3
     - 114
     - 48
     - 37
     - 199
     - 74
     - 10
     - 32
     - 116
     - 962
   * - 4
     - 107
     - 41
     - 43
     - 191
     - 75
     - 10
     - 26
     - 111
     - 838
   * - 5
     - 104
     - 37
     - 45
     - 186
     - 70
     - 8
     - 25
     - 103
     - 806
   * - 6
     - 104
     - 43
     - 32
     - 179
     - 81
     - 2
     - 32
     - 115
     - 795

The busiest cut (channel 2, north row) uses 117 of 312 M3 lines and 201 of
721 vertical lines. In a 9.288 um channel the grid would have about 258 M3,
193 M5 and 145 M7 lines, 596 in all.

.. list-table:: Cells in each channel
   :header-rows: 1

   * - Channel
     - Cells
     - Of which buffers
     - Cell area (um²)
     - Row area (um²)
     - Utilization
   * - 1
     - 638
     - 576
     - 85.8
     - 2,061.3
     - 4.2%
   * - 2
     - 735
     - 615
     - 94.5
     - 2,061.3
     - 4.6%
   * - 3
     - 623
     - 577
     - 82.6
     - 2,061.3
     - 4.0%
   * - 4
     - 536
     - 533
     - 69.1
     - 2,061.3
     - 3.4%
   * - 5
     - 504
     - 501
     - 64.2
     - 2,061.3
     - 3.1%
   * - 6
     - 499
     - 495
     - 64.3
     - 2,061.3
     - 3.1%

Bands and regions
-----------------

Areas are in um², with the cell counts in parentheses.

.. list-table::
   :header-rows: 1

   * - Region
     - Rows
     - Row area
     - Registers
     - Hold (HB)
     - Buffers
     - Clock
     - Other
     - Utilization
   * - North band
     - 38
     - 5,373.3
     - 1,024.9 (2,811)
     - 570.6 (5,591)
     - 613.3 (7,219)
     - 51.5 (237)
     - 4.5 (47)
     - 42.1%
   * - South band
     - 36
     - 5,076.8
     - 471.7 (1,294)
     - 40.6 (398)
     - 247.3 (3,297)
     - 92.9 (631)
     - 101.6 (1,102)
     - 18.8%
   * - Middle channel
     - 40
     - 5,408.1
     - 7.3 (20)
     - 0
     - 262.8 (3,329)
     - 9.8 (42)
     - 45.8 (521)
     - 6.0%
   * - West region
     - 866
     - 6,101.3
     - 9.1 (25)
     - 7.3 (72)
     - 34.4 (305)
     - 6.6 (40)
     - 2.6 (37)
     - 1.0%
   * - East of the last column
     - 2 × 376
     - 712.7
     - 0
     - 0
     - 39.2 (318)
     - 0
     - 0
     - 5.5%

The north band is the fullest region. The west region, which the
floorplan sets at 26.568 um, holds 60 um² of cells.

Hold cells
----------

Hold repair's cells are the HB delay cells and the buffers that it names
``hold*``. Every HB cell in the top carries such a name.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area (um²)
   * - ``HB4xp67_ASAP7_75t_L``
     - 6,083
     - 620.8
   * - ``BUF*`` named ``hold*``
     - 1,091
     - 79.5
   * - All
     - 7,174
     - 700.4 (17.1% of the top's cell area)

.. list-table::
   :header-rows: 1

   * - Region
     - Hold cells
     - Area (um²)
     - Share of the region's rows
   * - North band
     - 6,600
     - 644.2
     - 12.0%
   * - South band
     - 475
     - 46.2
     - 0.9%
   * - West region
     - 76
     - 7.6
     - 0.1%
   * - Channels 1 to 3
     - 23
     - 2.3
     - under 0.1%

The middle channel, channels 4 to 6 and the strip east of the last column
hold none.

M7 over the tiles
-----------------

M7 runs vertically. Each tile has 1,067 M7 grid lines over its width and 16
M7 strap shapes of the grid over it. The table gives the nets with any M7
wire over a tile, and in parentheses those that cross its mid-height.

.. list-table::
   :header-rows: 1

   * - Column
     - North tile
     - Nets
     - South tile
     - Nets
   * - 0
     - lane 0
     - 13 (3)
     - lane 1
     - 5 (1)
   * - 1
     - lane 2
     - 13 (1)
     - lane 3
     - 8 (0)
   * - 2
     - lane 4
     - 12 (2)
     - lane 5
     - 3 (1)
   * - 3
     - lane 6
     - 11 (3)
     - lane 7
     - 1 (0)
   * - 4
     - lane 8
     - 8 (3)
     - lane 9
     - 1 (1)
   * - 5
     - lane 10
     - 11 (4)
     - lane 11
     - 2 (1)
   * - 6
     - lane 12
     - 5 (3)
     - lane 13
     - 0

The router hardly uses M7 over the tiles, although the tile's abstract has no
M7 obstruction. The south row's operands and the north row's results must
therefore pass down the column channels or beside the outer columns. The
specification's Floorplan section has them cross the tiles on M7, which the
routed top does not do.

Operand port registers
----------------------

Each column has 384 operand pins over 67.104 um, 0.175 um apart on average
and at least 0.144 um apart. Band placement puts the registers in eight rows,
so a register comes every 1.40 um on average, against an ``SDFHx1`` 1.350 um
wide. Where the pins come closer the registers overlap, and detailed placement
moves them off their pins.

.. list-table::
   :header-rows: 1

   * - Column
     - Pins x (um)
     - Rows, placed
     - Moved over one site
     - Max (um), placed
     - Mean (um), placed
     - Rows, final
     - Max (um), final
     - Mean (um), final
   * - 0
     - 28.236 to 95.340
     - 9
     - 165
     - 1.521
     - 0.212
     - 9
     - 1.521
     - 0.212
   * - 1
     - 107.724 to 174.828
     - 9
     - 172
     - 1.845
     - 0.212
     - 9
     - 1.845
     - 0.211
   * - 2
     - 187.212 to 254.316
     - 9
     - 210
     - 2.103
     - 0.303
     - 9
     - 2.103
     - 0.303
   * - 3
     - 266.700 to 333.804
     - 9
     - 131
     - 2.619
     - 0.179
     - 9
     - 2.619
     - 0.179
   * - 4
     - 346.188 to 413.292
     - 9
     - 200
     - 3.039
     - 0.328
     - 9
     - 3.039
     - 0.328
   * - 5
     - 425.676 to 492.780
     - 9
     - 194
     - 1.455
     - 0.214
     - 11
     - 1.455
     - 0.215
   * - 6
     - 505.164 to 572.268
     - 9
     - 163
     - 2.979
     - 0.264
     - 10
     - 2.979
     - 0.264
   * - All
     -
     -
     - 1,235
     - 3.039
     - 0.245
     -
     - 3.039
     - 0.245

"Placed" is the detailed placement (``3_5_place_dp``) and "final" is ECO 1's
database, where 1,236 registers lie more than one site (0.054 um) from their
pins. After global placement (``3_3_place_gp``) every register still sat
within half a site of its pin (max 0.027 um, mean 0.014 um), so the whole
displacement comes from legalization. In the final database some registers of
columns 0, 1 and 4 are ``SDFHx2`` (1.404 um) and some of columns 5 and 6
``SDFHx4`` (1.674 um).

What was not checked
--------------------

Only release 1.1's top was read. The tile's own database and release 1.0's
top (``base/6_final.odb``) were not. The track figures are the raw grid, so
the space under the M7 straps and beside the channels' cells is not taken
off. The crossing counts use one cut in each tile row, and a channel can be
busier elsewhere along its length.
