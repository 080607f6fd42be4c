Sancerre-VFMA specification
===========================

Sancerre-VFMA is the vector floating-point fused multiply-add block of the
mainframe core. Every ``core_clk`` cycle it takes one decoded operation with
three vectors of LANES×64 bits and returns A×B+C, rounded once, eight cycles
later. Each 64-bit lane holds one binary64, two binary32 or four BF16 elements
and is computed by its own lane tile. The block is a hard macro in ASAP7 with
two levels: the lane tile ``vfma_tile``, hardened once and placed LANES times,
and the control top ``vfma_top``, which holds the port registers, decode, the
control pipeline, flag collection and an AXI4-Lite register bank. There are no
SRAM macros.

What is visible at the ports and registers is given in the interface
specification (Sancerre-VFMA interface). This document gives the
implementation: pipeline, datapath, clocks, floorplan, power and the budgets
behind them.

.. list-table:: Targets
   :header-rows: 1

   * - Item
     - Target
   * - Core clock
     - 943 ps (1.06 GHz) at SS, 0.63 V, 100 C, 5% OCV; hold also at FF
   * - AXI clock
     - 1886 ps on its own pin, synchronous and edge-aligned with the core clock
   * - Clock uncertainty
     - 28 ps setup, 8 ps hold
   * - Latency
     - 8 cycles, port registers included, for every format and operand
   * - Throughput
     - one vector operation per cycle (LANES, 2×LANES or 4×LANES FMAs; 14, 28 or 56 as built)
   * - Input budget
     - operands 377 ps, decoded operation and core reset 519 ps, AXI 755 ps
   * - Output budget
     - results and flags 472 ps, AXI 755 ps
   * - Clock insertion
     - at most 595 ps from the block pins to any flop, skew at most 100 ps
   * - Vt mix
     - SLVT at most 35% of cells
   * - Register fanout
     - at most 64 cell inputs through buffers and inverters in a tile, clock and scan aside
   * - Static IR drop
     - 3% per rail, 1% in the tile and 2% from the bumps to the tile pins
   * - Size
     - about 460,000 placed cells, LANES of 12, 14 or 16

Pipeline
--------

An operation presented in cycle n is sampled by the stage 0 port registers at
the end of cycle n. Its result is in the stage 7 port registers, which drive
``res_data`` and ``res_flags`` directly, for the whole of cycle n+8. Stage 0
and stage 7 are in the top and stages 1 to 6 in the tile. Registers are named
by stage (``s3_sum_row``, ``s5_exponent``) so that scripts find them by query.

.. list-table::
   :header-rows: 1

   * - Cycle
     - From, to
     - Work
   * - 1
     - stage 0 (top) to stage 1
     - operand wire into the tile, unpack by format, classify, exponent sum and difference per element, Booth recoding of B
   * - 2
     - stage 1 to 2
     - partial products with off-partition products suppressed, first reduction levels, addend alignment in parallel
   * - 3
     - stage 2 to 3
     - reduction to two rows, aligned addend merged by a 3:2 row
   * - 4
     - stage 3 to 4
     - sum adder with carry kill at element boundaries, upper incrementer, both leading-zero anticipators with the subnormal limit folded into their input, sign of the sum
   * - 5
     - stage 4 to 5
     - normalization shift by the anticipated count, one-bit correction, sticky from a trailing-zero count beside the shift
   * - 6
     - stage 5 to 6
     - combined rounding and negation increment, exponent adjust, flags, special results, pack
   * - 7
     - stage 6 to 7 (top)
     - wire to the south band, lane masking, flag collection

Cycles 1 and 7 carry the long wires between the port bands and the tiles, so
they hold less logic. Logic moves between cycles when placed timing shows one
stage short of the others; the latency never changes.

The signed-off tile of run tile-3 has the routed slack below, timed as
sign-off times it and from sign-off's extraction: setup at SS and hold at FF in
``func``, and the scan enable in ``shift`` at 10 ns. No endpoint fails.
Cycle 2 is the tightest, from a stage 1 format copy to the aligner's addend
register, and cycle 1 is bound by the operand wire into the tile. Cycle 3 has
about 100 ps more than the cycles beside it. ``make stage-slack`` rebuilds the
table, and its run record (tile-3: slack by pipeline cycle) adds the endpoint
counts and each row's worst endpoint.

.. list-table:: Routed slack by cycle, run tile-3
   :header-rows: 1

   * - Cycle
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Worst setup path
   * - 1
     - +9.9
     - +10.4
     - ``in_operand_c[9]`` to the unpack unit's ``s1_shift_version[7]``
   * - 2
     - +6.1
     - +10.6
     - ``s1_format[13]`` to the aligner's ``s2_addend_low[91]``
   * - 3
     - +105.6
     - +11.9
     - ``s2_format[1]`` to the adder's ``s3_subnormal_position_element[2]``
   * - 4
     - +17.1
     - +8.5
     - the adder's ``s3_addend_low[14]`` to the normalizer's ``s4_shift_region[6]``
   * - 5
     - +18.9
     - +11.3
     - ``s4_format[6]`` to the normalizer's ``s5_significand[29]``
   * - 6
     - +42.2
     - +15.2
     - ``s5_significand[1]`` to the rounder's ``s6_result[14]``
   * - 7, to the result ports
     - +393.8
     - +43.3
     - ``s6_flags[4]`` to ``out_flags[4]``
   * - clock gate enables
     - +103.8
     - +76.1
     - ``in_format[1]`` to the stage 1 element gate
   * - scan enable, ``shift``
     - +5506.7
     - +4.6
     - ``scan_en`` to the stage 2 gate

The top's control pipeline carries each operation's valid bit, lane enables
and format from stage 0 to stage 6, beside the tiles. A lane's enable is
``op_lane_mask[l]``, cleared when the lane's LANE_DISABLE bit is set or the
format is reserved, and is computed once when the operation is sampled. The
tile receives it as ``in_valid``. Stage 7 loads zeros through its data inputs
for a lane whose enable is clear, so that nothing stale is ever shown.

Inside the tile the valid bit travels from stage 1 to stage 5 and only enables
the clock gate of the stage that the operation enters next. The tile's outputs
``out_result`` and ``out_flags`` are its stage 6 registers, so they change only
at the edge that completes an operation and otherwise keep the last result. The
tile takes the core reset one cycle after the top, from the top's tile reset
register. A reset sampled by the tile at an edge clears its valid bits. An
operation whose result is loaded into stage 6 at that same edge still completes,
every operation that would complete later is dropped, and the outputs keep their
value until an operation presented after the reset reaches stage 6. An
operation presented in the first cycle after the reset (the first edge with
``core_rst_n`` high) is accepted and completes six cycles later.

Because the tile's outputs are reloaded only by completing operations and the
top's stage 7 loads only when its own valid bit is set, a fault that opens a
tile's stage gate while the stage is idle, or that keeps its valid bits through
a reset, changes the tile's outputs only after a reset and never changes a port
of the block. Tests of that behaviour therefore run at the tile.

Datapath
--------

All formats share one 53-bit significand array, laid out as in the reference
paper (A 1.45GHz 52-to-162GFLOPS/W Variable-Precision Floating-Point Fused
Multiply-Add Unit With Certainty Tracking in 32nm CMOS, the mantissa datapath
and its variable-precision circuit optimizations), scaled from 24 to 53 bits.
The aligner works beside the multiplier, so the product is never shifted, and
one incrementer serves both rounding and the negation of a negative sum. The
certainty tracking of that paper is not built.

.. list-table:: Bit map
   :header-rows: 1

   * - Format
     - p
     - Significand offsets in A, B and the incrementer
     - Adder sections
     - Product bits in the adder
     - Incrementer sections
   * - binary64
     - 53
     - 0
     - [0,107]
     - 2 to 107
     - [0,54]
   * - binary32
     - 24
     - 0, 29
     - [0,57], [58,107]
     - 2 to 49, 60 to 107
     - [0,25], [29,54]
   * - BF16
     - 8
     - 0, 13, 26, 39
     - [0,25], [26,51], [52,77], [78,107]
     - 2 to 17, 28 to 43, 54 to 69, 80 to 95
     - [0,9], [13,22], [26,35], [39,48]

Each element's addend window is 3p+4 bits: two guard bits below the product's
least significant bit, the 2p product bits, and p+2 bits above. Only the
product part and its two guard bits sit in the 108-bit (2p+2) sum adder. The
upper p+2 addend bits of each element go to that element's own section of the
55-bit (p+2) upper incrementer, which takes the element's carry or borrow out
of its adder section. The guard bits keep the round bit when a multiplicand is
subnormal and the product has to be shifted left by up to p places. The two
bits above the product keep a dominant addend's round and guard positions
clear of the product. Addend bits shifted below the window are ORed into a
sticky bit.

The gaps between element fields in A and B are five bits wide, so each of the
27 radix-4 Booth digits of B belongs to exactly one element, and its partial
product takes only that element's bits of A. Carries in the reduction tree and
in the adder are killed at section boundaries in the narrow formats, and a
negative partial product's sign extension stays inside its own section, so
each section's two rows sum to its own element's value. The aligner (163 bits,
3×53+4) splits into two or four independent shifts. Two leading-zero
anticipators each split in two (one element each in binary32, two in BF16) and
combine into one count in binary64.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Planned cells
   * - unpack and exponent
     - ``vfma_unpack``
     - 1,500
   * - Booth recoding, partial products and tree
     - ``vfma_multiplier``
     - 11,000
   * - addend aligner
     - ``vfma_aligner``
     - 2,500
   * - sum adder and incrementer
     - ``vfma_adder``
     - 2,000
   * - leading-zero anticipator, two copies
     - ``vfma_lza``
     - 1,500
   * - normalizer
     - ``vfma_normalizer``
     - 2,500
   * - rounder, flags, special results, pack
     - ``vfma_rounder``
     - 2,500
   * - stage control, cloned controls, clock gate enables
     - ``vfma_tile_control``
     - 500
   * - pipeline registers and buffers
     -
     - 4,000
   * - tile total
     - ``vfma_tile``
     - 28,000
   * - top's own logic, about 4,500 port flops
     - ``vfma_top`` and below
     - 13,000

Format and rounding controls reach every partition boundary in the array,
aligner, adder and anticipators, and some data registers act as selects: the
stage 1 shift amounts over the aligner, the stage 4 anticipated counts over the
normalizer, the stage 4 sum sign over the complement, and the Booth digits over
the partial-product rows. Most of these are registered in several copies, one
for each region that they serve, so that no register drives more than 64 cell
inputs. The copy counts are fixed in the RTL, as the table below gives them,
and a keep attribute on each copy stops synthesis from merging them. The flow
does not copy registers. Its timing repair after the clock tree and at global
routing clones only combinational gates, and cloned none in run tile-3. The
copies count in the flop and scan budgets. The run record of the tile's
register copies (tile-cloning) gives their fanout, wire and slack, placed and
routed.

.. list-table:: Register copies in the tile
   :header-rows: 1

   * - Registers
     - Copies
   * - format, ``s1_format`` and ``s3_format``
     - 13 at each stage
   * - format, ``s2_format``, ``s4_format`` and ``s5_format``
     - 1, 5 and 4
   * - rounding mode, ``s1_round`` to ``s4_round`` and ``s5_round``
     - 1 at stages 1 to 4, 4 at stage 5
   * - format splits of the multiplier tree, ``s1_split_binary32`` and ``s1_split_bf16``
     - one per early compressor level (3)
   * - stage 1 shift amounts, ``s1_shift_version``
     - none, one register per field and format version (7), which the aligner selects by region
   * - effective subtraction, ``s1_subtract_region``
     - one per aligner region (6)
   * - Booth digits, ``s1_one``, ``s1_two`` and ``s1_negative``
     - one per region of row bits that the same formats enable (2 to 4)
   * - multiplicand, ``s1_multiplicand``
     - 2
   * - anticipated shift, ``s4_shift_region``
     - one per normalizer region (6)
   * - anticipated count, ``s4_count_element``
     - none, one per element
   * - sum sign, ``s4_negate``
     - 4 in binary64, and one per element in the narrow formats

Clock gating and scan
---------------------

Every clock gate is the kit's integrated clock gate behind the wrapper
``vfma_clock_gate``, with its test enable on ``scan_en``. Each pipeline stage
is gated by the valid bit of the operation entering it. Stages 0 to 6 are also
gated by lane, and the element paths that a format leaves unused are gated by
format. The stage 0 operand registers of lane l are gated by ``op_valid`` and
``op_lane_mask[l]`` only, never by LANE_DISABLE, because a disable bit that
changed at the sampling edge would leave stale operands in a lane that decode
then enables. Stage 7 is gated by valid alone.

Every flop is a scan flop (SDFH, whose only output is inverting, so chains
invert). Each tile has ten chains and the top twenty of its own. The plan had eight
chains, or nine past 2,400 flops. The tile has 2,671 placed flops, and nine
chains of 300 would have left only 29 flops for further register copies, so the
tile has ten, none over 300 flops, each within one clock and one level,
stitched by placement. In the ``shift`` mode both clocks run at 10 ns and
``scan_en`` is a timed input, so shift, capture and the scan enable tree to
every SE pin are all timed. In ``func`` ``scan_en`` is held at 0.

Floorplan
---------

The tiles stand in two rows of LANES/2 columns, all in the R0 orientation.
Column j holds lane 2j in the north row and lane 2j+1 in the south row. A
column's operand pins lie on the north edge above it and its result and flag
pins on the south edge below it, so data flows straight from north to south.
The decoded operation enters in the middle of the north edge, over the centre
column, and decode's registers sit below those pins. Each lane's
``op_lane_mask`` bit enters over its own column instead, beside the operand
pins, because it enables that lane's stage 0 operand gate, which sits there.
``op_valid``, which enables every operand gate, runs from its pin along the
north band with one repeater over each column. Decode's outputs reach the
tiles' control pins the same way, over the north row from the north band and
over the south row from the middle channel. The core reset has the operation's
budget and the same loads, so it enters beside the operation. The clocks, the
AXI reset and AXI enter on the west edge, where the west region holds the
register bank and the AXI logic. The control pipeline's registers are placed
in a block below decode's, so that each of its stage gates has a short tree,
and flag collection is placed by the flow beside the lanes.

::

    north edge: operand and lane mask pins by column, decoded operation in the middle
   +------+------------------------------------------------------------+
   |      |    north band: stage 0 operand and operation registers     |
   |      +--------+--+--------+--+ ... +--------+                     |
   | west | lane 0 |  | lane 2 |  |     | lane 14|                     |
   | AXI, +--------+--+--------+--+     +--------+                     |
   | ctl  |    middle channel: core_clk trunk                          |
   | clk  +--------+--+--------+--+     +--------+                     |
   | pins | lane 1 |  | lane 3 |  |     | lane 15|                     |
   |      +--------+--+--------+--+ ... +--------+                     |
   |      |    south band: stage 7 result and flag registers           |
   +------+------------------------------------------------------------+
    south edge: result, flag and scan pins by column

The tile routes on M1 to M6 with its operand and control pins on its north
edge, its result, flag and scan pins on its south edge, and its clock pin on
its west edge at mid-height. The top routes on M1 to M7 and may cross the
tiles on M7. In the routed top of release 1.1 the south row's operands and the
north row's results run down the column channels on M3, M5 and M7 instead,
and at most 13 nets have any M7 wire over a tile (run record release-1.1
floorplan counts). M8 and M9 carry power.

Sizes are derived from the first synthesis of the tile. The plan's estimate
was a tile of about 3,800 um² of cells (about 0.12 um² a cell and 0.36 um² a
scan flop), which at 58% utilization gives about 6,500 um², or about 66 by
99 um. With 4 um between columns, a 10 um middle channel, a 10 um north band,
an 8 um south band and a 25 um west region, sixteen tiles give a die of about
585 by 230 um (2.5:1). The floorplan scripts compute the outline from the tile's LEF and LANES, so
the numbers as built follow the first synthesized and placed tile.

As built, the tile's core is 66.096 by 99.360 um (die 68.256 by 101.520 um)
at 58%, and LANES is 14 (see Lane count), so the tiles stand in seven columns.
Seven columns at 4 um channels would make the outline 2.27:1, so the channels
between columns are 11.232 um, within the 12 um limit, and the die is 577.962
by 235.980 um (2.45:1). The wider channels also hold the repeaters of the
operand and result buses that cross each tile's neighbour. Tile origins sit on
a 1.728 um grid in x and a 2.16 um grid in y, so that every column sees the
same routing tracks and the same M7 strap positions.

Compact outline
~~~~~~~~~~~~~~~

The compact outline (release 2.0) holds the same design in a smaller die:
the tile at most 6,200 um² and the top at most 122,000 um², about 2.5:1. Its
flow settings are in flow/tile_compact and flow/top_compact, and everything
not named here is as released. Its defining change is the tile's utilization,
65% at the floorplan where the released tile starts at 58%, because the same
cells must fit in a tenth less area. The tile's placement density is 0.72,
seven points over the utilization as in the released tile (0.65 at 58%).

The top's height is set by its floorplan script: a 10.80 um south band, two
tile rows, a 10.80 um middle channel and a 10.26 um north band with the core
margins, where tile origins snap to 2.16 um in y. A tile 95.04 um tall gives
a die 223.02 um tall, which at 2.5:1 would be 124,345 um², over the goal.
The tile is therefore 92.88 um tall (43 steps of the grid, a core of 90.72 um)
and the die 218.70 um. The synthesized tile holds 3,783.0 um² of cells with
scan flops, so 65% needs a core 64.15 um wide, which snaps up to 298 steps
of 0.216 um (four sites each): the tile's core is 64.368 by 90.720 um (64.8% at the floorplan) and its die
66.528 by 92.880 um (6,179.1 um²).

The channels between columns carry what crosses a neighbour's row and the
repeaters on it. In release 1.1 at most 201 nets cross a channel vertically
(117 on M3, 47 on M5 and 37 to 45 on M7) against 721 vertical tracks in its
11.232 um, and the cells in a channel take at most 95 um², under 5% of its
rows (floorplan counts of release 1.1). The column pitch snaps to 1.728 um,
so the channel is 6.048, 7.776 or 9.504 um over this tile:

.. list-table::
   :header-rows: 1

   * - Channel
     - Die
     - Area
     - Aspect
     - M3 tracks used
   * - 6.048 um
     - 534.762 × 218.700 um
     - 116,952 um²
     - 2.45:1
     - 70%
   * - 7.776 um
     - 545.130 × 218.700 um
     - 119,220 um²
     - 2.49:1
     - 54%
   * - 9.504 um
     - 555.498 × 218.700 um
     - 121,487 um²
     - 2.54:1
     - 44%

We take 7.776 um, which is nearest to 2.5:1, leaves the top 2.3% under its
goal and fills about 40% of a channel's vertical tracks. The middle channel,
the west region and the margins are as released.

The north band keeps its 38 rows (10.26 um). In release 1.1 it is 42% full:
1,025 um² of port registers, 571 um² of hold cells and 613 um² of buffers.
The compact band is 6% shorter, so it comes to about 45%. A column's 384
operand pins are 0.171 um apart on average over the compact tile, so eight
rows of stage 0 registers would put one every 1.37 um against an SDFHx1 that
is 1.350 um wide. Even at 1.40 um, in release 1.1, legalization moved 1,235 of
the 2,688 registers, up to 3.04 um off their pins. The compact top places them
in nine rows (one every 1.54 um on average, and never closer than where
the pins themselves bunch), with decode's registers one row lower. The south
band keeps its 36 rows, 20% full.

Clocks and power keep their structure. The farthest tap comes about 32 um
nearer the west clock pin, and the tile's tree is the released one's over a
shorter tile, so the insertion budget of 300, 40 and 220 ps holds with more
margin. The compact tile's view gives clock paths about 10 ps shorter than the
released tile's, and the top balances its registers to that.
The ``op_valid`` trunk to the outer columns' stage 0 operand gates shortens by
about 16 um, which gains only a few picoseconds against the 8.7 ps that lane
0's gate enable missed in release 1.0. The top's tree repair therefore puts
one BUFx4f (about 15 ps at SS and 10 ps at FF) ahead of the clock pin of an
outer column's stage 0 operand gate (lanes 0, 1, 12 and 13), as ECO 1 did for
lane 0, where the enable has under 40 ps before timing repair. The pad comes
out again where that gate's registers would keep under 10 ps of setup into
their tile, since lane 1's had only 8.0 ps in release 1.1. Hold is repaired
after the pads, and each outer gate enable's slack is reported at the tree
stage. The compact top's tap nets, from each tap to its column's two tile
clock pins and band buffers, take the default routing rule, because the
trunk's double spacing found no track beside one column's tile clock pins
(run compact-top-1); the trunk and the H-tree keep the rule. Each
tile still gets eight pairs of M7 straps, 8.64 um apart, which set its feed
points. The bump array follows the top's grid as released, and the IR limit is
shared as 1% in the tile and 2% in the top. M7 over a tile has about 1,040
tracks, of which release 1.1 used at most 13.

Lane count
~~~~~~~~~~

LANES is even, because the tiles stand in two rows, and is set once after the
first synthesis to the value of 12, 14 or 16 that brings the placed total
nearest 460,000 cells. The growth from synthesized to placed cells is measured
on the first placed tile. The run record of the first placed tile gives the
counts and the choice.

Clocks
------

``core_clk`` enters on the west edge at mid-height, runs along the middle
channel on M6 to a root midway between the outer taps, and reaches one tap per
column through a balanced tree, horizontal on M6 and vertical on M7, with
double-width wires and SLVT buffers. Each tap drives its column's two tile
clock pins directly and, through one buffer for each band, the registers and
clock gates above and below. Every clock gate is placed at the centre of its
registers, so that its gated tree stays within its column. After the tree,
early tile pins are padded to the latest one, and early register groups to the
tile flops' insertion, so that all flops of both levels fall in one window.
``axi_clk`` has its own small tree, balanced to the core tree's latency at the
register bank.

The insertion cap of 595 ps is shared as follows. The farthest tap is about
560 um of wire from the pin, for which we budget 300 ps. From a tap to a tile
clock pin we budget 40 ps, and inside a tile 220 ps. That adds to 560 ps and
leaves 35 ps of margin. The tile's share is checked by a trial clock tree on
its first netlist, and the flat latency and skew over every flop of both levels
are measured by our own script.

Power
-----

The tile grid has M1 and M2 rails and M5 and M6 straps. Its supply pins are
the M6 straps. The top adds M7 strap segments over the tiles, which join the
tiles' M6 pins, and a mesh of M8 and M9. The mesh has a VDD and a VSS strap
of 1.6 um every 8.4 um on both layers. The deck allows no M8 or M9 wider than
2 um, and the current spreads from bumps 50 um apart, so the mesh takes three
straps of each rail where one wide strap would not pass: with one 1.6 um strap
of each rail every 25 um, the bump model below read 2.95% on VSS on the routed
top of run top-3. The top's feed points model a flip-chip bump array. Its rows
are 25 um apart and alternate between VDD and VSS, so each rail's bumps are
50 um apart in both directions. Every bump sits on the M9 straps of its own
net and feeds the length of strap under its 16 um pad. The array is placed
from the top's grid so that no point of the die is
more than about 50 um from a bump of either rail.

The IR limit of 3% per rail is shared as 1% inside the tile and 2% from the
bumps to the tile pins, because the two drops add. Current enters a tile's M6
straps only where the top's M7 segments cross them, and flows along M6 from
there. The tile's own drop analysis is therefore fed only at those crossing
points, which the top's floorplan script fixes as a function of the tile's
outline, so that the drop along the M6 straps is counted in the tile's 1%.

Timing budgets
--------------

The top's port budgets are the targets above, counted from the mean clock
arrival at the port registers. The tile's own port budgets follow from the
wires in the top. A tile input comes from a stage 0 register in the north
band. The south row's operands cross the north row on M7, about 130 um, which
costs about 70 ps of clock-to-output and about 150 ps of buffered wire at SS,
so the tile's input budget is 350 ps and its cycle 1 logic has about 550 ps. A
tile output goes to a stage 7 register in the south band through the lane
masking gate. The north row's results cross the south row, so the budget is
about 150 ps of wire, 30 ps of masking, 30 ps of setup and derate, which we
round to 380 ps of output delay. Both budgets use the 5% derates and the
uncertainty above.

In ``shift`` both clocks run at 10 ns, and every port has 40% of the period.

Verification
------------

The reference model (Python, exact integer arithmetic) is written from this
specification and the interface specification. It generates the test vectors
in tests/cases/, which the testbenches compare bit for bit with every result
and flag. The self-checking top-level testbench is written from the
specification by an engineer who did not write the RTL. One of its runs is a
sustained back-to-back workload that measures the throughput and latency and
gives the activity for power. A tile-level bench runs the same vectors lane by
lane for faster gate-level simulation.

Our own scripts cover what the sign-off command does not: a scan shift
simulation through every chain, a short four-state simulation in which no
control output is unknown after reset, flat timing across both levels, the
flat clock insertion and skew, tile utilization, the SLVT share, register
fanout in the tile, scan chain lengths, and the floorplan and scan targets
checked in CI.

The RTL is frozen at commit 0e046f1, the last that changed rtl/. A later RTL
change needs a reason from a report, a review row or a failing test, and is
listed here with that reason. None has been made.
