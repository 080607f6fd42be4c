top-5: resistance-aware global routing, padded axi_clk leaves and the ECO stage in sign-off's modes
=====================================================================================================

This run took the top (RTL of commit 0e046f1, LANES 14) from the placed
database of run top-4 (unchanged placement, flow of commit 0e2b4a2) through
the tree stage, routing and the post-route ECO stage with the flow of commits
e136057 (tree and global route) and d9c1424 (ECO stage), at eight threads, on
the views of the routed tile of run tile-3.

What run top-4 left, and why
----------------------------

* Stage 0 gate enables (−39.9 ps flat at lane 0): the op_valid trunk's hops
  were assigned to M2 (46 ohm/um). On run top-4's tree, resistance-aware
  layer assignment at global routing read +30.8 ps (run top-4 record).
* Flat skew (140.6 ps, limit 100): its early end was the register bank's
  ungated axi_clk leaves at 452.6 ps, since the axi_clk tree was balanced only
  at its root.
* Clock pin slew on the register bank's flag registers: sign-off of run
  top-4's routed database (checks parasitics, slack, clocks, electrical and
  ir, run here on the flow's database before its ECO stage) read 298.8 ps at
  TT on 74 of 4,188 register clock pins (limit 60). The held sites did not
  help: the axi_clk tree builder puts its leaf buffers at the branch points
  of its tree in the middle channel, 100 um north of the south band, and the
  repair's buffers only split those wires.
* The same partial sign-off of run top-4: setup −23.8 ps (op_valid to lane
  0's gate), hold −16.2 ps at FF (91 endpoints, scan paths between operand
  registers of neighbouring lanes) and −5.4 ps at TT (flag collection into
  the bank), port register skew 55.1 ps (limit 47.15; a result stage register
  of lane 9 at 552 ps against a mean of 496.9), 2 slew misses (lanes 1 and 3's
  ``in_format[1]`` against the views' 80 ps). It passed ir (VDD 1.05%, VSS
  0.96% at the modelled bump array, limit 2%) and found no data pin over the
  320 ps limit (135 in run top-3).
* The ECO stage repaired in the flow's mode, whose scan inputs carry 25 ps of
  hold margin for global-route parasitics (536 hold buffers, 3,597 nets
  routed again), and took the port reference register before it read the
  extraction, which put the worst setup path at −8.1 ps where sign-off reads
  −23.8. Its route kept the router's short at lane 12's edge and stopped with
  it (FLW-0782).

What changed
------------

* Global routing assigns layers by resistance (``ENABLE_RESISTANCE_AWARE``).
* The axi_clk leaves are padded toward the tile flops' insertion, as the
  core_clk leaves are (cts_repair.tcl).
* The ECO stage (eco.tcl) reads the extraction first and then sign-off's
  func mode; it repairs slew, setup by sizing and hold in func, then hold in
  shift; each leaf net with a register clock pin over 50 ps at SS gets a clock
  buffer at the centre of its registers; where the route stage's report has a
  short against a tile's edge, the strip to that edge is blocked on that layer;
  with nothing touched it routes nothing.

Tree stage
----------

The tile clock pins came at 357 to 365 ps after 8 pads (tile flops about
573 ps), the core registers at 557 to 584 ps (mean 567) after 36 pads ahead of
the 15 designed gates and 353 leaf pads, and the axi_clk registers at 551 to
581 ps after 12 root pads and 19 leaf pads (452.6 ps at the earliest flat in
run top-4)::

    [INFO FLW-0744] core_clk tile pins 357 to 365 ps after 8 pads, tile flops about 573 ps at SS
    [INFO FLW-0745] core_clk registers 557 to 584 ps (mean 567) after 353 leaf pads, 0 more than 50 ps after the tile flops
    [INFO FLW-0741] axi_clk: 12 pad buffers, mean latency 510.2 ps against core_clk 530.3 ps at SS
    [INFO FLW-0783] axi_clk registers 551 to 581 ps after 19 leaf pads

Global routing
--------------

Zero overflow after extra iterations, in 14 minutes of routing (M2 24%, M3
32%, M4 17%, M5 14%, M6 7%, M7 4% used). Repair on global-route parasitics
buffered 549 nets over 100 um or the slew target and added 1,033 hold buffers
(863 endpoints under the 10 ps margin, worst −49.9 ps at the bank's flag
registers, whose padded axi_clk leaves now capture later). The flow's report
read +0.65 ps; timed again on the saved database with the port reference
recomputed, as sign-off does::

    worst slack max -5.1
    worst slack min 9.9
    SETUP     -5.1 core_rst_n -> u_result_stage.res_valid$_SDFF_PN0_/D

with lane 0's stage 0 gate enable at +23.9 ps (−42.2 ps at this step in run
top-4), its op_valid hops now on the upper layers.

Detailed routing and the final report
-------------------------------------

Detailed routing took 94 minutes (5,660 s) at eight threads and reached zero
violations at its eleventh iteration (run top-4 kept one short through all
64). The flow's final report, on its own extraction, read −31.09 ps on 12 tile
operand inputs (``in_operand_b[0]`` to ``[3]``, the Booth digit inputs whose
view setup is 345 ps), no slew violator, and hold +0.8 ps in func at FF::

    lane[11].u_tile/in_operand_b[2] (vfma_tile)  870.4  901.4  -31.1 (VIOLATED)
    lane[9].u_tile/in_operand_b[3] (vfma_tile)  857.5  887.8  -30.3 (VIOLATED)
    lane[1].u_tile/in_operand_b[0] (vfma_tile)  838.9  859.7  -20.8 (VIOLATED)

The worst path runs from lane 11's stage 0 register in the north band over
five repair buffers to the south row's tile (``wire10368`` to ``wire6214``,
401.4 ps from clock to the pin against 364.4 ps of view setup and
uncertainty), a path that global routing's light wire model had at about
−1 ps.

Own cells: 30,744 (4,226 registers and gates, 14,450 buffers, of which 1,033
hold buffers, 6,030 hold cells, 4,194 inverters, 1,844 other gates), against
30,581 in run top-4.

ECO stage
---------

::

    [INFO FLW-0780] ECO before: setup -31.1 ps, hold 0.8 ps, 0 slew violators
    [INFO FLW-0784] ECO: 9 clock leaf buffers beside their registers
    [INFO FLW-0780] ECO func after repair: setup 0.5 ps, hold 0.8 ps, 0 slew violators
    [INFO FLW-0780] ECO shift after repair: setup 1739.7 ps, hold 0.8 ps, 0 slew violators
    [INFO FLW-0781] ECO: 126 nets touched, 110 wires removed

Sizing took the tile operand inputs to +0.5 ps; no hold buffer was needed in
either mode.

Sign-off of the first ECO round
-------------------------------

The full sign-off (``signoff run signoff/vfma_top.toml -j 14 --record``) ran
on the first round's database (the configuration of commit d9c1424 read the
variant ``eco``; it now reads ``eco2``). With the flow's
rows for the top's slack and electrical checks taken off the open list
before the run, it gave::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        23 of 30 items passed
        fail setup/func/SS: -0.002197 ns, lane[1].s0_operand_b[3]$_DFF_P_/QN to lane[1].u_tile/in_operand_b[3]; 2 of 11354 endpoints miss
        fail hold/func/FF: -0.037968 ns, u_register_bank.lane_disable[10]$_SDFF_PN0_/QN to u_register_bank.lane_disable[12]$_SDFF_PN0_/SI; 9 of 11354 endpoints miss
        (hold also -31.2 ps at TT and -20.3 ps at SS, both modes)
    OPEN  clocks       14 of 16 items passed
        fail slew/func/TT: 151.25 ps (at most 60), u_register_bank.lane_disable[12]$_SDFF_PN0_/CLK; 3 of 4188 pins over
    FAIL  drc          3 of 5 items passed
        fail rule/M6.W.3: 10 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (498.89, 231.44) in vfma_top, (498.99, 231.44) in vfma_top, (173.94, 117.90) in vfma_top and 7 more; stock blocks have none
        fail rule/M7.W.3: 2 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (173.97, 117.94) in vfma_top, (173.97, 117.55) in vfma_top; stock blocks have none
        note: the deck ran on 279 of the die's 1392 windows; --seed draws others
    PASS  ir           2 of 2 items passed      (VDD 1.04%, VSS 0.96%, limit 2%)
    PASS  lvs, routing, power, gatesim, bench, coverage, equiv, crossings, sdc, constrained, exceptions

* The verdict was SIGNOFF FAIL (failed: drc, slack; open: clocks), in 77
  minutes at 14 cores beside the ECO stage and the flat checks; mutants
  (4,522 s) and drc (4,648 s) took most of it. Goals pass (die 136,387 um²
  against 137,000), and the figures went to runs/signoff.csv.
* drc: the markers lie on three nets of the core_clk trunk
  (``core_clk_trunk_1_clock``, ``core_clk_branch_1_141_clock``,
  ``core_clk_tap_6_clock``), whose non-default rule gave them double width,
  0.064 um, on M6 and M7. The technology's width table allows only 0.032,
  0.16, 0.288, 0.416 and 0.544 um there, and the router does not hold to it.
  Until this run the trunk ran on M3 to M5, where the rule sets no width; with
  resistance-aware assignment it runs on M6 and M7. The rule now keeps the
  minimum width with double spacing (clock_trunk.tcl), which takes a new tree
  stage; the ECO rounds do not change it.
* Data slew passes (135 pins over in run top-3; 2 in run top-4), and port
  register skew passes (86.0 ps in run top-3, 55.1 ps in run top-4's partial
  sign-off; limit 47.15).
* Clock pin slew: 3 pins (was 74 in run top-4 and 100 in run top-3). The
  flag registers in the south band pass behind their new leaf buffers. The
  three left share one axi_clk leaf net whose registers lie in three groups
  up to 80 um apart (``write_*_held`` and ``write_response_pending`` at x =
  17 um, ``read_pending`` 55 um south of them, ``lane_disable[8]`` and
  ``[12]`` at x = 99 um); one buffer at their centre cannot serve all three.
* Hold: the nine misses sit behind that leaf. The first round inserts its
  clock buffers and then repairs hold on nets that have no extraction
  (EST-0027: wire load models), so it saw the new leaf without its 72 um of
  wire. Setup: two Booth digit inputs at −2.2 ps, left at +0.5 ps by the
  round's sizing and moved by its routing.

Flat checks on the first round
------------------------------

On sign-off's netlist and SS extraction of the first round, with the tile's
sign-off netlist and extraction::

    FAIL clock_latency insertion delay 604.4 ps at u_register_bank.lane_disable[12]$_SDFF_PN0_/CLK (limit 595 ps)
    FAIL clock_latency skew 146.3 ps over 41582 registers of both levels (limit 100 ps, 207.3 ps with derates)
    FAIL flat_timing setup func SS worst slack -16.7 ps, total -41.2 ps, 3 endpoints failing, 14 tiles, parasitics read (op_format[0] to u_decode.s0_lane_enable[2]$_DFF_P_/D)
    FAIL flat_timing hold func FF worst slack -38.0 ps, total -96.0 ps, 10 endpoints failing, 14 tiles, parasitics read (u_register_bank.lane_disable[10]$_SDFF_PN0_/QN to u_register_bank.lane_disable[12]$_SDFF_PN0_/SI)

    INFO clock_latency axi_clk  top     129 registers, late  508.1 to  604.4 ps, early from  451.4 ps
    INFO clock_latency core_clk tile  37394 registers, late  484.3 to  536.7 ps, early from  422.4 ps
    INFO clock_latency core_clk top    4059 registers, late  458.0 to  521.2 ps, early from  397.0 ps

* The routed core_clk tree came out 50 to 60 ps faster than the tree stage's
  estimate (core registers 557 to 584 ps there): resistance-aware assignment
  put its trunk and taps on the upper layers. The axi_clk root had been
  padded to that estimate, so the axi_clk registers now stand about 65 ps
  after the rest, and the slow leaf above is the latest register.
* No path across the tile boundary fails. Flat hold misses only on sign-off's
  register bank scan paths. The three setup misses are port
  paths: ``op_format[0]`` into decode's lane enables 2 and 3 (−16.7 and
  −10.8 ps) and ``core_rst_n`` into ``res_valid`` (−13.7 ps). Sign-off of the
  top alone passes them: flat timing takes the port reference at the mean
  over both levels' registers (505.9 ps), the top's sign-off at the mean of
  its own, and neither credits a common clock path to a port.
* Scan shift, chains (20, longest 214, every one of 4,188 flops) and Vt share
  (SLVT 4.5% of 30,760 cells) pass on the first round's database.

Second ECO round
----------------

The second round (flow variant ``eco2``, ``make top-eco``) read the first
round's database and its final extraction, with eco.tcl of commit 84556f9
(comments aside, as committed there)::

    [INFO FLW-0780] ECO before: setup -2.2 ps, hold -38.0 ps, 0 slew violators
    [INFO FLW-0784] ECO: 0 clock leaf buffers beside their registers
    [INFO FLW-0786] ECO: axi_clk registers 508.1 to 604.4 ps, core_clk registers and tile flops 458.3 to 521.7 ps
    [INFO FLW-0787] ECO: axi_clk root pad axi_clk_pad_1111453 removed
    [INFO FLW-0787] ECO: axi_clk root pad axi_clk_pad_1011452 removed
    [INFO FLW-0787] ECO: axi_clk root pad axi_clk_pad_911451 removed
    [INFO FLW-0786] ECO: axi_clk registers 439.5 to 535.8 ps, core_clk registers and tile flops 458.3 to 521.7 ps
    [INFO FLW-0780] ECO func after repair: setup 3.8 ps, hold 0.6 ps, 0 slew violators
    [INFO FLW-0781] ECO: 32 nets touched, 0 wires removed

Its before-line equals sign-off's reading of the first round to 0.1 ps. Its
route took 64 minutes at eight threads (four iterations to zero violations,
most of it the first pass over the whole die). The flow's final report reads
+4.62 ps of setup, no slew violator and one hold miss of −0.48 ps at
``lane_disable[12]`` in its own constraints. Own cells: 30,763 (6,043 hold
cells, 1,033 hold buffers); SLVT 4.5%, chains and scan shift pass.

Two attempts of this round were stopped before its route and are not
figures: one read an earlier eco.tcl that was being edited while it ran
(OpenSTA reads a script one command at a time: STA-0341), and one removed all
twelve axi_clk root pads because the arrivals were read without a timing
update in between; the pad loop now updates timing first and removes no more
than the first reading asks for.

Sign-off of the second round, the checks that the round changes
(``signoff run signoff/vfma_top.toml --only parasitics,slack,clocks,electrical
--out build/signoff/top5eco2 -j 14``; drc and the rest were not run on it)::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  slack        30 of 31 items passed
        fail pending/*: nothing fails under the pending row vfma_top:slack: remove the row

    OPEN  clocks       14 of 16 items passed
        fail slew/func/TT: 151.2 ps (at most 60), u_register_bank.lane_disable[12]$_SDFF_PN0_/CLK; 3 of 4188 pins over
    figures: period_ns=0.943 setup_slack_ns=0.00487 hold_slack_ns=0.000455

Every setup and hold item of both modes at SS, TT and FF passes (setup
+4.9 ps, hold +0.5 ps); the slack check's one failure is the open-list row
that this run shows to be stale, and the row is removed. Port register skew
passes; the clock slew miss is the first round's, on the same three pins.
The trunk's wires were not touched, so the first round's drc markers stand.

Flat clock latency on the second round, on sign-off's netlist and SS
extraction of the round (build/signoff/top5eco2)::

    INFO clock_latency axi_clk  top     129 registers, late  440.8 to  536.9 ps, early from  391.2 ps
    INFO clock_latency core_clk tile  37394 registers, late  484.3 to  536.7 ps, early from  422.4 ps
    INFO clock_latency core_clk top    4059 registers, late  458.0 to  521.1 ps, early from  397.0 ps
    PASS clock_latency insertion delay 536.9 ps at u_register_bank.lane_disable[12]$_SDFF_PN0_/CLK (limit 595 ps)
    PASS clock_latency skew 96.2 ps over 41582 registers of both levels (limit 100 ps, 145.8 ps with derates)

Flat insertion and skew pass for the first time (skew 133.4 ps in run top-3,
140.6 ps in run top-4), with 3.8 ps of skew to spare: the earliest registers
are the bank's flag registers at 440.8 ps, the latest the slow leaf at
``lane_disable[12]``.

Flat timing on the second round, on the same netlists and extraction::

    FAIL flat_timing setup func SS worst slack -16.3 ps, total -41.4 ps, 3 endpoints failing, 14 tiles, parasitics read (op_format[0] to u_decode.s0_lane_enable[2]$_DFF_P_/D)
    PASS flat_timing hold func FF worst slack 0.5 ps, total 0.0 ps, 0 endpoints failing, 14 tiles, parasitics read (u_register_bank.lane_flags[50]$_SDFF_PN0_/QN to u_register_bank.lane_flags[63]$_SDFF_PN0_/SI)

The three setup misses are the first round's port paths; flat hold passes.

What stays open, and what is next
---------------------------------

* drc: the trunk rule's width, fixed in clock_trunk.tcl from the next tree
  stage on; the run must start again from the tree stage.
* Clock slew on 3 pins of one register bank leaf: split a far leaf's
  registers into groups, one buffer each, in the first ECO round.
* Flat setup on three port paths (−16.3 ps): the top's sign-off takes its
  port reference at the top's own registers, flat timing at both levels';
  repairing these paths against the flat reference in the ECO stage is the
  next step.
* A full sign-off with drc on one clean ``make signoff``.
