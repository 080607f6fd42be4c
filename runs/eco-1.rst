eco-1: ECO 1 on release 1.0's routed top, lane 0's stage 0 gate
=================================================================

Release 1.0 signs off at both levels, and one own check misses: flat setup in
``func`` at SS, −8.7 ps at lane 0's stage 0 operand gate enable, from
``op_valid`` (runs/release-1.rst). This run closes it with a timing ECO on the
released, routed top, as a stage of its own (``make eco1``, eco/eco1.tcl), with
its own sign-off configuration (signoff/vfma_top_eco1.toml). No RTL,
constraint or flow script of release 1.0 changed, so ``make`` still rebuilds
release 1.0's top exactly. The tile is not touched.

What was run
------------

The ECO stage ran five times. Trials 1 to 4 ran in the main checkout, on a
build of release 1.0 made there from the committed files with an empty build
folder (``make tile-views``, ``make top-floorplan tile-feed``, ``make top-eco
top-feed``, the tile at eight threads and the top at twelve). The tile's
sign-off on that build gave SIGNOFF PASS with release-1's figures (setup
+6.131 ps, hold +4.595 ps), and the project's flat timing script on the flow's
own netlists and extraction of both levels gave release-1's −8.7 ps on the
same endpoint, so that database was release 1.0's. The fifth and final stage
(commit 3a136bf) ran inside run release-1.1, one ``make signoff`` on a fresh
clone, which built release 1.0 again, ran the stage on it and signed off the
result; its lines and figures below are that run's.

The cause
---------

The path before the ECO, from ``make eco1-paths`` on release 1.0's database
(sign-off's ``func`` mode, the flow's extraction, the slow corner alone, so
that the SDC's port reference, the register nearest the mean clock arrival,
is chosen as sign-off chooses it)::

                      519.0 1004.4 v input external delay
     1    2.9   18.1    7.9 1012.2 v op_valid (in)
     3   37.0   34.5   22.8 1035.1 v input63/Y (BUFx12f_ASAP7_75t_SL)
     3   19.0   20.6   32.3 1084.3 v op_valid_trunk_north_211476/Y (BUFx16f_ASAP7_75t_SL)
     3   18.8   19.8   30.3 1128.4 v op_valid_trunk_north_111477/Y (BUFx16f_ASAP7_75t_SL)
     2    6.8   14.4   27.6 1168.1 v op_valid_trunk_north_011478/Y (BUFx16f_ASAP7_75t_SL)
     1    8.7   28.7   24.5 1197.0 v _12099_/Y (AND2x4_ASAP7_75t_SL)
                38.1    8.9 1205.9 v lane[0].u_operand_gate.u_icg/ENA (ICGx4_ASAP7_75t_SL)
     ...
     1    1.8   11.3   19.7 1264.2 ^ clkbuf_1_0__f_core_clk_tap_0_north_clock/Y (BUFx8_ASAP7_75t_SL)
     1    1.5   12.6   20.9 1285.5 ^ core_clk_gate_pad_0_011053/Y (BUFx4_ASAP7_75t_SL)
                12.6    0.1 1285.5 ^ lane[0].u_operand_gate.u_icg/CLK (ICGx4_ASAP7_75t_SL)
                      -36.0 1221.6   library setup time
                              15.7   slack (MET)

Sign-off's port reference lies at 485.4 ps here. The flat check's reference,
the mean clock arrival over both levels' registers, lies later (509.0 ps in
run release-1.1's flat check, on sign-off's extraction), which left the same
path −8.7 ps in release 1.0's flat check. The ECO stage's own line reads the
endpoint with both corners loaded, where the reference is chosen over both
and lies at 477.7 ps::

    [INFO FLW-0801] ECO 1 before: lane 0 gate clock 390.6 ps late at SS, enable setup slack 11.7 ps, hold slack 79.3 ps

The three earlier attempts all worked on the enable's wire. The clock side has
room instead: the gate's clock pin comes at 390.6 ps (late), its 192 operand
registers at 462.0 to 465.8 ps, the earliest of all the top's port registers
(lane 1's from 463.7 ps, the latest port registers of lane 9 at 522.1 ps), and
their paths into lane 0's tile have 250.9 ps of slack on the tile's timing
model. The gate already has a clock pad buffer of its own
(``core_clk_gate_pad_0_0``) that drives its clock pin alone, so a second buffer
after it moves the gate and its registers later together, and only the net
between the pad and the gate is routed again.

Lane 1's gate, 0.5 ps clear in release 1.0, is left alone: its registers' paths
into lane 1's tile have only 8.0 ps on the same model
(``lane[1].s0_operand_b[2]`` to ``in_operand_b[2]``, through five repeaters).

The change
----------

* One ``BUFx4f_ASAP7_75t_SL`` (``eco1_gate_clock_0*``) between
  ``core_clk_gate_pad_0_0`` and lane 0's gate clock pin, placed on the run of
  filler sites nearest the pin (the fillers under it taken, the rest of the
  run filled again with the prefix ``ECO1_FILLER_``), with no placed cell
  moved.
* The two nets of the new buffer are routed again, and the router's own
  restarts (below) add the scan enable net at lane 8.

The buffer's size comes from the hold that the change costs. The gate's
registers clock later by what the buffer adds, at every corner, and a scan
path that enters them from a register of lane 1's gate loses that much hold
at FF, where it had 15.2 ps in release 1.0 (lane 1's ``s0_operand_a[9]`` into
lane 0's ``s0_operand_c[16]`` SI pin, trial 3 below). The enable needs at
least 8.7 ps at SS. eco/buffer_delays.sh gives the delay that each candidate
adds between the clock pad and the gate, from the kit's Liberty tables with
2 fF on each net (ps)::

    SS BUFx2_ASAP7_75t_SL      22.5
    SS BUFx3_ASAP7_75t_SL      18.9
    SS BUFx4_ASAP7_75t_SL      24.3
    SS BUFx4f_ASAP7_75t_SL     17.8
    SS BUFx2_ASAP7_75t_L       27.4
    SS BUFx2_ASAP7_75t_R       35.4
    FF BUFx2_ASAP7_75t_SL      12.9
    FF BUFx3_ASAP7_75t_SL      11.0
    FF BUFx4_ASAP7_75t_SL      14.9
    FF BUFx4f_ASAP7_75t_SL     10.4
    FF BUFx2_ASAP7_75t_L       14.6
    FF BUFx2_ASAP7_75t_R       17.4

Trial 3's BUFx4 added 15.5 ps at FF in sign-off, 4% over the table's 14.9.
The BUFx4f has the least delay at FF of these, which leaves about 4 ps of that
scan path's hold, and 17.8 ps at SS, about 9 ps over what the enable needs.

The tool's lines of the stage in run release-1.1::

    [INFO FLW-0803] ECO 1: eco1_gate_clock_019677 (BUFx4f_ASAP7_75t_SL) at (44.820, 230.580) R0 ahead of lane\[0\].u_operand_gate.u_icg on net11052, 2 fillers removed
    [INFO FLW-0804] ECO 1: nets routed again: net11052 eco1_gate_clock_019676
    [ERROR DRT-1231] Pin lane\[8\].s0_operand_c\[63\]$_DFF_P_/SE does not have access point
    [INFO FLW-0806] ECO 1: scan_en_tree_320_net on lane\[8\].s0_operand_c\[63\]$_DFF_P_/SE routed again after DRT-1231
    [INFO FLW-0807] ECO 1: the router leaves 45 markers, 0 of them on nets or cells of this change

Four trials before it
---------------------

* Trial 1, buffers at lanes 0 and 1: the router stopped after five minutes with
  ``[ERROR DRT-1231] Pin lane\[8\].s0_operand_c\[63\]$_DFF_P_/SE does not have
  access point``, the same pin that stopped the second ECO round in run top-7,
  far from the change. The stage now catches that stop, takes the wires off
  the net on that pin (``scan_en_tree_320_net``) and routes again, up to three
  times (``FLW-0806``), as the sign-off command's notes on ASAP7 ECOs advise.
* Trial 2, lane 0 alone, with that retry: the router ended all 64 iterations
  with 45 markers, all metal spacing on M1 and M2 between clock nets and the
  supply rails beside clock buffers (``axi_clk_pad_*``,
  ``clknet_0_u_register_bank.*``, ``core_clk_tap_3_north_clock`` and others),
  none near the change. They appear at 20% of the router's first iteration,
  before it reaches the change, and the same with every filler removed (a
  trial stopped at 20% of its first iteration), so they are the router's view
  of the released database, whose layout sign-off's DRC passed. The stage now
  accepts the router's markers only where none lies on a net or cell of the
  change (``FLW-0807``), and sign-off's DRC judges the layout.
* Trial 3, lane 0 alone with a ``BUFx4_ASAP7_75t_SL``, accepting those
  markers: the stage completed (45 markers, none on the change), and the
  frozen check passed (1 cell added, none removed or moved, 153 nets routed
  again). Its sign-off failed on hold alone, −0.3 ps at FF in both modes, from
  lane 1's ``s0_operand_a[9]`` into lane 0's ``s0_operand_c[16]`` SI pin: the
  capture clock came 15.5 ps later at FF, and that scan path had 15.2 ps. The
  flat script read the same −0.3 ps on the same path, and flat setup +0.1 ps
  (lane 1's gate enable). That trial's sign-off was stopped after its slack,
  frozen and electrical checks.
* Trial 4, trial 3 with a hold buffer (``HB1xp67_ASAP7_75t_L``) on the SI pin
  of each of the gate's registers whose chain comes from a register of another
  gate, nine in all (lane 0's ``s0_operand_c[10]`` to ``[17]`` and
  ``s0_operand_a[7]``), on filler sites within 10 um: the stage stopped with
  ``FLW-0805``. The router left 65 markers, 20 of them on nets of the change:
  M3 shorts between ``net6768`` and ``net9518`` near x = 27.26 um, y = 191 to
  223 um, and an M2 short between ``_03932_`` and a hold buffer's net at
  (51.69, 231.53). Nine more cells and eighteen more nets routed in a full
  region cost more than they gave, so the fifth stage keeps trial 3's single
  cell and takes a buffer with less delay (above).

Results
-------

All figures of the final stage come from run release-1.1 (commit 3a136bf):
release 1.0's column from its sign-off of ``vfma_top`` and ECO 1's from its
sign-off of ``vfma_top_eco1``, both on sign-off's extraction, and the flat
figures from the own checks, which ran on ECO 1's database (release 1.0's flat
figures are run release-1's, which run release-1.1 repeated at every step it
shares). ``make eco1-paths`` gives the paths on the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1
   * - Flat setup, ``func`` at SS
     - −8.7 ps, 1 endpoint (lane 0's gate enable)
     - +0.3 ps (lane 1's gate enable); lane 0's +5.4 ps
   * - Flat hold at FF, ``func`` and ``shift``
     - +3.7 ps
     - +3.7 ps (the same scan path into ``lane[9].s0_operand_c[7]``)
   * - Flat setup, ``shift`` at SS
     - +1,664.8 ps
     - +1,664.8 ps
   * - Sign-off setup at SS, TT, FF (``func``)
     - +4.61, +92.0, +133.8 ps
     - +4.63, +102.5, +140.9 ps
   * - Sign-off hold at SS, TT, FF (both modes)
     - +21.5, +12.0, +3.68 ps
     - +21.0, +11.6, +3.75 ps
   * - Flat insertion, flat skew
     - 539.4 ps, 78.3 ps
     - 539.3 ps, 77.8 ps over 41,582 registers
   * - Port register skew at SS, ``core_clk`` and ``axi_clk``
     - 33.1 ps, 40.7 ps
     - 32.1 ps, 40.6 ps
   * - Clock pin slew at TT, worst
     - 30.2 ps
     - 30.2 ps
   * - IR drop, VDD
     - 1.05% (7.32 mV)
     - 1.05% (7.32 mV)
   * - Latency, throughput (bench)
     - 8 cycles, 1 a cycle
     - 8 cycles, 1 a cycle
   * - Cells placed in the top
     - 30,870
     - 30,871
   * - Cells added, removed, moved, resized; nets routed again ([frozen])
     - not applicable
     - 1, 0, 0, 0; 153
   * - Power (workload at TT)
     - 235.136 mW
     - 235.140 mW
   * - Wire length, vias
     - 620,574.8 um, 287,468
     - 620,575.5 um, 287,483

The frozen check kept ports, pins, pin order, outline, logic, placement, the
clock tree but for the new buffer and lane 0's gate (its clock pin's net), and
the supply layers V7 to M9 (12 of 12 items). The 153 nets that the router
routed again are the change's two, the scan enable net of the DRT-1231 restart
and nets beside the router's 45 standing markers, which it works on in every
iteration; the goal allows 160 (signoff/vfma_top_eco1.toml). Sign-off's DRC
found no marker in the 279 windows of 1,392 that the deck ran on, and LVS,
equivalence, gate-level simulation and mutants passed as for release 1.0 (the
top's mutants 93.3% and 85.0%, survivors 11, 24, 102, 103 and 110).

The paths after the ECO (``make eco1-paths``, slow corner alone for setup,
fast alone for hold)::

                      519.0 1008.3 v input external delay
                38.1    8.9 1209.8 v lane[0].u_operand_gate.u_icg/ENA (ICGx4_ASAP7_75t_SL)
     ...
     1    1.0   11.7   20.3 1284.9 ^ core_clk_gate_pad_0_011053/Y (BUFx4_ASAP7_75t_SL)
     1    1.8    9.5   14.7 1299.7 ^ eco1_gate_clock_019677/Y (BUFx4f_ASAP7_75t_SL)
                 9.6    0.2 1299.9 ^ lane[0].u_operand_gate.u_icg/CLK (ICGx4_ASAP7_75t_SL)
                      -36.2 1235.7   library setup time
                              26.0   slack (MET)

    lane[1].s0_operand_a[9]$_DFF_P_/QN into lane[0].s0_operand_c[16]$_DFF_P_/SI at FF
     1    1.4    7.5   14.5  275.8 ^ core_clk_gate_pad_0_011053/Y (BUFx4_ASAP7_75t_SL)
     1    2.8    6.7   10.3  286.4 ^ eco1_gate_clock_019677/Y (BUFx4f_ASAP7_75t_SL)
                 6.8    0.4  286.8 ^ lane[0].u_operand_gate.u_icg/CLK (ICGx4_ASAP7_75t_SL)
                        5.8  316.2   library hold time
                               4.8   slack (MET)

    [INFO FLW-0811] eco at slow: lane 0 gate clock 390.6 ps late, enable setup slack 15.7 ps, hold slack 148.3 ps
    [INFO FLW-0811] eco at slow: lane 1 gate clock 390.9 ps late, enable setup slack 24.8 ps, hold slack 160.1 ps
    [INFO FLW-0811] eco1 at slow: lane 0 gate clock 406.9 ps late, enable setup slack 26.0 ps, hold slack 128.9 ps
    [INFO FLW-0811] eco1 at slow: lane 1 gate clock 390.9 ps late, enable setup slack 20.9 ps, hold slack 157.6 ps

The buffer put lane 0's gate clock 14.4 ps later at SS and 10.1 ps later at
FF, a little under the table above, which loads each net with 2 fF. The scan
path from lane 1 kept 4.8 ps of hold at FF (14.5 ps before), in sign-off's
report too (+4.8 ps, the second worst hold path of ``core_clk``).

The flat check and sign-off, on the same endpoints. After the ECO the flat
check's worst setup endpoint is lane 1's gate enable at +0.3 ps, where
sign-off's ten worst ``core_clk`` paths at SS (+4.6 ps and up) do not include
it, and the one-corner report above gives it +20.9 ps. The two figures time
the same path from two references. Sign-off's SDC sets the input delay from
its port reference register, ``lane[3].s0_operand_b[49]`` (489.3 ps at SS on
the flow's extraction after the ECO); the flat check from the mean clock
arrival over both levels' registers, 509.0 ps on sign-off's extraction, since
the tiles' registers clock later than the top's. The 19.7 ps between the two
references and the small difference between the two extractions account for
the 20.6 ps between the two slacks. The reference moved by the ECO as well:
with 192 of the top's registers 14 ps later, the register nearest the mean
became a later one (485.4 ps before, 489.3 ps after), so lane 1's enable, which
the ECO did not touch, lost 3.9 ps in sign-off's mode and 0.2 ps in the flat
check (+0.5 ps in release 1.0).

What was not run
----------------

* Lane 1's gate enable has 0.3 ps in the flat check: it passes, with nothing
  to spare, and nothing was changed at lane 1 (its registers' paths into its
  tile have only 8.0 ps, above).
* The zoomed picture of the change was not made: the change is one cell on
  filler sites. runs/eco-1-route.png is the whole top after the ECO, made by
  flow/scripts/picture.tcl at 0.5 um a pixel from ECO 1's database of run
  release-1.1.
* The tile was not touched and not built again beyond what ``make signoff``
  does; its sign-off in run release-1.1 gave run tile-3's figures.
