Sancerre-VFMA design review
===========================

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. Each finding below has its failing case,
its severity, the fix that went into the plan and the specification, and the
test or run that covers it. Rows S1 and S2 come from a second reading of the
plan and the requirements. Rows C1 to C8 come from the routed top of run top-3
and changed the floorplan, the pin plan and the tile's views, so they were
worked through the same way; rows C9 and C10 come from the routed tops of runs
top-5 and top-7.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - binary32 addend windows overlap: element 0 with A = B = 1.0 and C = 2^20, element 1 with A = B = 1.5 and C = 0. Element 1's product lands on element 0's aligned addend, so element 0 returns 0x3F800000 instead of 0x49800008 and element 1 raises a false inexact.
     - serious
     - Only the product part of each window and two guard bits sit in the adder. The upper addend bits go to the element's own incrementer section.
     - ``vfma_top_tb +test=directed`` (review class R1 of tests/cases/directed.hex), ``+test=random_binary32``
   * - R2
     - Round bit lost with a subnormal multiplicand: binary64 A = 0x0000000000000001, B = 0x7E78000000000000, C = 0x3808000000000000 in round to nearest must give 0x3B58000000000001.
     - serious
     - Two guard bits below the product's least significant bit in every window, so the adder is 2p+2 bits.
     - ``vfma_top_tb +test=directed`` (class R2, every format), random classes biased to the smallest subnormals
   * - R3
     - A 2p adder under a p-bit incrementer leaves no gap: A = B = 0x3E18000000000000 and C = 1.0 in round to nearest gives 0x3FF0000000000001 instead of 0x3FF0000000000000.
     - moderate
     - The incrementer is p+2 = 55 bits.
     - ``vfma_top_tb +test=directed`` (class R3, gaps p−2 to p+10, every format and mode)
   * - R4
     - Stage 7 gated by lane shows the previous operation's result in a lane masked by the next one, and X after reset.
     - serious
     - Stage 7 is gated by valid alone and loads zeros for masked or disabled lanes through its data inputs.
     - ``vfma_top_tb +test=stale``, ``+test=masks``, ``+test=lane_disable``, the four-state simulation
   * - R5
     - Stale flags from gated element paths: a BF16 overflow in lane 0 element 3 reappears with a following binary64 operation and in LANE_FLAGS 0.
     - moderate
     - The pack step zeroes unused result and flag slots with its own copy of the format, and sticky collection takes only valid, enabled slots of the format.
     - ``vfma_top_tb +test=stale``, ``+test=flags``
   * - R6
     - Scan enable held at one value in both modes leaves its fall before capture untimed across every SE pin and clock gate.
     - moderate
     - In ``shift`` ``scan_en`` is a timed input with its port budget and no case analysis.
     - ``signoff run`` timing in both modes at both levels: the tile passes ``shift`` at every corner (runs tile-2 and tile-3), the top's ``shift`` run misses hold by 20.8 ps at FF on the top chains' SI pins at decode's lane enable registers (run top-3, signoff/pending), while its scan inputs, which missed by 16 ps in run top-2, now meet; scripts/scan_shift.sh with a capture cycle passes on all 10 chains of the routed tile (run tile-3) and all 20 of the routed top (run top-3); run release-1.1 (release 1.1): the top's ``shift`` passes hold at every corner, +3.7 ps at FF in sign-off and in the flat check, and scan shift passes on all 30 chains
   * - R7
     - A flag hand-over that waits for an ``axi_clk`` edge records flags raised during an AXI reset, and a core reset on the middle core edge loses flags of an operation already delivered.
     - moderate
     - The core side keeps the OR of the last two core cycles' flags, every ``axi_clk`` edge takes it, the bank discards it in reset, and the core reset does not clear it.
     - ``vfma_top_tb +test=flags``, ``+test=core_reset``, ``+test=axi_reset``
   * - R8
     - Tile cell area a quarter too small: 2,100 scan flops alone take 765 um².
     - serious
     - The tile holds about 3,800 um² of cells, the die is about 585 by 230 um, and the outline is derived again from the first synthesis.
     - run tile-1: 2,626 flops, 3,818 um² of cells placed at 58.1% in a 66.312 by 99.900 um core; the CI floorplan check on every placed tile
   * - R9
     - An odd LANES does not fit two rows of tiles.
     - moderate
     - LANES is 12, 14 or 16, whichever brings the placed total nearest 460,000 cells.
     - the lane-count record (LANES 14, 452,186 cells estimated) and the CI floorplan check, whose self-test refuses LANES 15
   * - R10
     - Insertion budget misses the tap-to-tile segment, and a 260 ps tile tree puts the farthest flop at 600 ps.
     - serious
     - 300 ps trunk, 40 ps tap to tile pin, 220 ps in the tile, band registers padded, tile share checked by a trial tree.
     - run tile-1: 275 to 350 ps; redesigned in run tile-2 to 198 to 226 ps routed; scripts/clock_latency.tcl on both routed levels: every tile flop at 515.8 to 583.8 ps in run top-2 and 520.0 to 583.4 ps in run top-3; the top's registers reach 599.9 ps (top-2) and 626.9 ps (top-3), both at decode's lane enables, so the cap is missed and the skew (119.7 and 133.4 ps) misses 100 (then listed as flat_clock_latency); run release-1.1 (release 1.1, on ECO 1's database): insertion 539.3 ps and skew 77.8 ps over 41,582 registers, both passing
   * - R11
     - Data registers used as selects (shift amounts, anticipated counts, sum sign, Booth digits) reach about 160 cell inputs.
     - moderate
     - Each is cloned by region in the RTL, and the clones count in the flop and scan budgets.
     - scripts/check_fanout.tcl on the synthesized and placed tile: no register over 64 inputs, worst 61
   * - R12
     - Cycle 5 with the subnormal limit, the shift, correction and a sticky OR after the shift adds to 1,150 to 1,200 ps.
     - moderate
     - The subnormal limit is folded into the anticipators' input as a mask in cycle 4, and sticky comes from a trailing-zero count beside the shift.
     - run tile-1: cycle 5 worst placed slack +19.1 ps and +1.8 ps after the trial tree
   * - S1
     - A lane re-enabled under traffic computes one operation on stale operands when its stage 0 gate sees the old LANE_DISABLE bit and decode the new one.
     - serious
     - Stage 0 operand registers are gated by ``op_valid`` and ``op_lane_mask`` only. LANE_DISABLE is sampled once, at the stage 0 edge, and travels with the operation.
     - ``vfma_top_tb +test=lane_disable``
   * - S2
     - The drop along the tile's M6 straps is counted at neither level when the tile is fed over its whole straps and the top ends at the tile pins (1.0% + 2.0% + 0.5% against 3%).
     - moderate
     - The top's floorplan script fixes where its M7 segments cross each tile, and the tile's drop analysis is fed only at those points.
     - the top's floorplan script writes the crossing points and the CI check holds the M7 straps to them; the tile's sign-off IR check, fed only at those 152 points per rail, gives 0.36% (2.5 mV) on the routed tile (run tile-2)
   * - C1
     - Decode's registers placed by the tool between the operation pins and the tiles, up to 100 um apart: its gate gets eleven leaves and they come latest (626.9 ps flat against the 595 ps cap, port register skew 86 ps, hold misses on the scan paths behind them).
     - serious
     - Decode's and the control pipeline's registers are placed below the operation pins before global placement; decode's gate has one leaf.
     - run top-4: at the tree stage decode's registers at 559 to 560 ps and every core register at 557 to 584 ps; routed, flat insertion 593.2 ps at a tile flop; run top-5: sign-off's port register skew passes; after the second ECO round, which takes three axi_clk root pads out, flat insertion 536.9 ps and flat skew 96.2 ps pass (604.4 and 146.3 ps on the first round); run top-7 (the whole build again, full sign-off of its ECO round): port register skew 41.0 ps, flat insertion 539.4 ps and flat skew 77.9 ps over 41,582 registers, all passing
   * - C2
     - ``op_lane_mask`` bits entering with the operation in one channel: the outer columns' stage 0 gate enables run up to 300 um and miss setup by 50 ps at SS.
     - serious
     - Each mask bit enters over its own lane's column; ``op_valid`` runs on a trunk with one repeater a column, and each enable's AND sits by its gate.
     - run top-5: with resistance-aware layer assignment at global routing (lane 0 at +23.9 ps there), sign-off's setup and flat timing find no gate enable among their misses (run top-4: −39.9 ps flat at lane 0); the floorplan check holds each mask pin over its column and fails on run top-3's pin plan; run top-7, with the ECO stage timing inputs from the flat reference: flat timing −8.3 ps at lane 0's gate enable, the one setup miss, which sizing and a trial with buffering did not move; a listed miss after three attempts in release 1.0 (−8.7 ps, run release-1); run eco-1: one clock buffer after lane 0's gate clock pad, with nothing moved, gives the enable 14.4 ps more of the cycle at SS, and run release-1.1 (release 1.1) passes the flat check, +5.4 ps at lane 0's gate enable and +0.3 ps at lane 1's
   * - C3
     - Tile views written at 0 ps input slew and without the 5% derate: lane 12's ``in_format`` passes by 18 ps on the view and misses by 97.8 ps flat, 612 ps of slew at the pin; all 422 input checks optimistic.
     - serious
     - Setup arcs written at an 80 ps input slew with that limit on every input, hold arcs at ideal edges, the derate put back as an upper bound; decode's outputs reach the tiles on designed trunks.
     - the views of run tile-3 rewritten (in_format setup 285 to 343 ps); flat timing on runs top-4 and top-5: no path across the tile boundary fails (416 endpoints in run top-3)
   * - C4
     - Register bank flag registers in a full south band: their axi_clk leaves sit 100 um away, 312 ps of clock slew at TT against 60.
     - moderate
     - Sites in the south band are held free through placement and opened for the tree; moving the registers to the west region instead cost 130 ps on the flag paths and was dropped.
     - run top-4's partial sign-off: 74 pins at up to 298.8 ps, the held sites unused by the tree; run top-5 (first ECO round, which puts a clock buffer at the centre of each far leaf's registers): 3 of 4,188 pins over, 151.3 ps at TT, on one leaf whose registers lie in three groups up to 80 um apart; run top-7 (a leaf buffer for each group of registers within 20 um): sign-off's clocks check passes, clock pin slew 30.2 ps at worst
   * - C5
     - Long single wires in the channels read 25 to 35% light in global-route parasitics: 135 pins over the slew limit at sign-off (389.5 ps against 320) that the flow's repair never saw.
     - moderate
     - Every repair step buffers nets over 100 um, and a post-route stage repairs on the final extraction, which equals sign-off's.
     - run top-5: sign-off's electrical check passes (13 of 13 items); run top-7: the electrical check passes again
   * - C6
     - Hold at the operand ports: minimum input delay 0 against the mean register arrival, with the 5% derate on both whole clock paths and no common-path credit for a reference pin, costs 30 to 80 ps of delay on each of 2,688 stage 0 registers (6,677 cells).
     - minor
     - None within the limits: the minimum of 0 is the specification's. A minimum delay of the core's flop clock-to-output (about 30 ps) would save about 1,450 cells.
     - run top-3 analysis in the run record of run top-4; run top-5's second ECO round holds 6,043 hold cells and 1,033 hold buffers, and sign-off's hold passes at SS, TT and FF in both modes (+0.5 ps)
   * - C7
     - Tile views that keep the SDC's 10 fF port load count it again on the model's load index: tile outputs 27 ps late at the top, which is optimistic for hold there.
     - minor
     - The views are written with no port load.
     - the rewritten views of run tile-3 (out_result clock to output 320.3 to 292.9 ps at the smallest load)
   * - C8
     - The top's IR check fed over every M9 strap, not at bumps: 1.43% in run top-3, but 2.95% on VSS with a bump every 50 um per rail.
     - serious
     - Feed points at a modelled bump array, generated from the grid; three 1.6 um M8/M9 straps of each rail every 25 um, since the deck allows 2 um at most.
     - run top-5, sign-off ir check: VDD 1.04%, VSS 0.96% at the modelled bumps (limit 2%); the bump model on run top-3's database read 1.98% and 2.95%
   * - C9
     - The core_clk trunk's non-default rule of double width (0.064 um) lies outside the width table of M6 and M7, where resistance-aware layer assignment put it: 12 width markers on three trunk nets (run top-5).
     - moderate
     - The trunk's rule keeps the minimum width (0.032 um) at double spacing.
     - run top-7: sign-off's drc check finds no marker in the 279 windows drawn
   * - C10
     - The post-route ECO stage adds clock leaf buffers and then repairs hold while the split leaf nets keep their old extraction and the new nets have none: sign-off then reads hold misses behind the new leaves (−38.0 ps in run top-5, −9.45 ps on 6 bank scan paths in run top-7), and a second round on the first round's extraction could not be routed in run top-7 (DRT-1231 on the first round's routing, also with nothing changed).
     - serious
     - One ECO round, with the registers behind its new leaves timed for hold with a 25 ps guard band over the SDC's 8 ps.
     - run top-8: the one round put 53 hold buffers where run top-7's first round put 20, and sign-off's hold passes at FF in both modes (+3.7 ps); flat hold passes; run release-1 repeated this from a clean checkout with the same figures

Compact outline
---------------

The compact outline (release 2.0) holds the same design in a smaller die. Its
plan was reviewed the same way against the requirements, the floorplan script
and the records of release 1.1 (rows D1 to D4). The specification's own
derivation (Compact outline, under Floorplan) departs from the plan's sizing
table, so it was reviewed again against the requirements, the limits and the
flow's floorplan scripts by a reviewer with no part in it (rows V1 to V5).
That review came after two top placements on the compact tile's early
abstract (run record compact-trials) and before the first top run on the
routed compact tile.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The plan's 65 × 95 um tile becomes 65.016 × 95.04 um on the floorplan script's grids and gives a 223.02 um tall die: 123,550 um² with 10 um channels, over the 122,000 um² goal, and no channel reaches 2.5:1 within it.
     - serious
     - A tile 92.88 um tall (43 steps of the 2.16 um row grid), derived in the specification from the script's constants.
     - the floorplan of the compact top (runs compact-top-1 and compact-top-2): die 545.130 × 218.700 um, 119,220 um², 2.49:1; sign-off's goals check of ``vfma_top_compact``
   * - D2
     - About 3,790 um² of cells in at most 5,860 um² of core start at 64.5% or more, while the floorplan check in CI requires 58% ± 2 and the released placement density of 0.65 leaves the placer no room.
     - serious
     - The compact outline's own utilization of 65% and a placement density of 0.72; the floorplan check takes its target from the configuration it checks.
     - the floorplan check in CI on both tiles (compact: 64.8% against 65%; a configuration at 80% must fail, and does); run compact-tile-1: no global-route overflow, M2 48.1% and M3 58.0% (43.9% and 55.9% in the released tile)
   * - D3
     - The compact top is built by the flow, not from release 1.0 plus ECO 1, so lane 0's stage 0 gate enable starts again from −8.7 ps less the few picoseconds that a shorter ``op_valid`` trunk gives back.
     - moderate
     - The tree repair pads the clock of each outer column's stage 0 operand gate with one BUFx4f before hold repair, where its enable is short.
     - the tree stage's FLW-0820 and FLW-0824 lines (run compact-top-2: all four gates padded, 13.6 to 14.2 ps of enable slack each, +4.6 to +15.6 ps after repair); ``make OUTLINE=compact outer-enables`` on the routed compact top, one corner a session: lanes 0, 1, 12 and 13 at +38.7, +39.2, +24.3 and +17.0 ps before the post-route repair and +43.0, +44.0, +27.3 and +19.9 ps after its first round, their registers' hold at FF at least +9.7 ps; flat timing on the same database finds no stage 0 gate enable among its failing endpoints (its misses, −11.7 ps at worst, lie on decode's format trunk into lane 13)
   * - D4
     - A column's 384 operand pins over a 65 um tile put eight rows of SDFHx1 registers 1.30 um apart, under their 1.35 um width, so legalization pushes them off their pins.
     - minor
     - Nine rows of operand registers in the north band.
     - runs compact-trials and compact-top-1, ``scripts/floorplan_counts.tcl``: the largest move in detailed placement 2.27 um, mean 0.15 um (3.04 and 0.25 um in release 1.1 at eight rows)
   * - V1
     - The requirements start the tile at 58%. At 58% the compact tile would be 6,881 um² and the top 132,211 um², over both goals, at any tile height on the 2.16 um grid; 6,200 um² at 58% would hold at most 3,399 um² of cells, 10% under the synthesized tile.
     - serious
     - None within the compact goals: 65% is the compact outline's own floorplan setting, stated in the specification, while the released tile keeps 58%. The floorplan check holds each tile to its own configuration's target.
     - the floorplan check in CI on both tiles
   * - V2
     - The plan pads "each outer column's" gate without naming them. Lane 1's registers had only 8.0 ps of setup into their tile in release 1.1, so a 14 ps pad there would leave about −6 ps; lanes 12 and 13 had no failing enable.
     - moderate
     - The gates are named (lanes 0, 1, 12 and 13). A gate is padded only where its enable has under 40 ps before repair, and the pad comes out again where its registers would keep under 10 ps into their tile.
     - the FLW-0820 lines of each tree stage (run compact-top-2: lane 1's registers keep 26.6 ps with the pad, lane 13's 39.3 ps); flat setup on the routed compact top
   * - V3
     - The compact top kept the released tile's clock insertion (212 ps) as its balance target, while the compact tile's tree is shorter; lane 1's 8.0 ps path would fail once the tile flops come more than 8 ps earlier.
     - moderate
     - The target is taken from the compact tile's view: 202 ps, about 10 ps under the released tile's.
     - run compact-tile-1's views (clock tree paths 166 to 223 ps at SS against 176 to 233); flat insertion, skew and setup on the routed compact top
   * - V4
     - Nine rows clear the SDFHx1 width only on average: where pins bunch at 0.144 um the registers are 1.30 um apart, and decode's registers start in the very next row.
     - minor
     - Decode's and the control pipeline's registers move one row lower with each extra operand row.
     - the placement counts of row D4 (largest move 2.27 um)
   * - V5
     - Three figures were wrong: 298 sites (298 steps of 0.216 um, 1,192 sites), the farthest tap 32.8 um nearer (about 32 um), the south band 19% full (20%).
     - minor
     - Corrected in the specification.
     - none needed
