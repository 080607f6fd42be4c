f1-router-markers: the router's 45 markers in ECO 1's route
============================================================

ECO 1 puts one clock buffer into release 1.0's routed top and routes its two
nets again (run eco-1). The router then reports 45 metal spacing markers on
M1 and M2 that no stage before it reported, and keeps them through all 64
iterations. This record says which rule they break, where they lie, when
they first show, and whether the layout breaks a rule of the kit. Everything
below was read from run release-1.1's databases, reports and sign-off
folders (commit 3a136bf). No flow stage was run again.

What was read and run
---------------------

* The router's marker reports of the route stage (the final report and the
  ones of iterations 5 and 10), of the ECO round (``6_eco_drc.rpt``) and of
  ECO 1 (``6_eco1_drc.rpt``), and the route logs of all three.
* The technology LEF's M1 and M2 rules, and the non-default rules stored in
  the ECO round's database (the database that ECO 1 starts from).
* The router's own checker (``drt::check_drc``, two threads) over the whole
  ECO round database, with nothing routed.
* The kit's KLayout deck, as sign-off writes it, on a cut of ECO 1's GDS that
  holds every shape within 1 um of each of the 45 markers.
* Sign-off's DRC folders of ``vfma_top`` and ``vfma_top_eco1``: the 279
  window cuts, their reports and ``violations.txt``.

``scripts/router_markers.py`` counts a marker report by type, layer and the
kind of shapes each marker lies between. On ECO 1's report::

    6_eco1_drc.rpt: 45 markers
      Metal Spacing    M1   net to a cell's own shape     7  box short side 0.002 to 0.025 um
      Metal Spacing    M1   net to supply rail            9  box short side 0.018 to 0.025 um
      Metal Spacing    M1   within one net                1  box short side 0.034 to 0.034 um
      Metal Spacing    M2   net to net                    7  box short side 0.018 to 0.018 um
      Metal Spacing    M2   net to supply rail           21  box short side 0.027 to 0.027 um

The rule
--------

Every one of the 45 markers has a clock net on one side, and every such net
carries one of the non-default rules that clock tree synthesis writes
(``CTS_NDR_0`` to ``CTS_NDR_39``). Each of them asks for 0.036 um of spacing
on M1 and M2, twice the technology LEF's ``SPACING 0.018`` on both layers
(the LEF has no spacing table there). The other side is a VDD or VSS rail
(30 markers), a signal net (7), the clock buffer's or gate's own pin shape
(7), or the same net (1). The markers lie beside the pins of clock buffers
and gates next to the rail, where the cell's own M1 and the rail are already
0.018 um apart (for example ``delaybuf_1_``, a BUFx8, whose output pin ends
at y = 119.313 um under the VSS rail at 119.331 um), so the doubled spacing
can't be met there.

The box of a spacing marker spans the gap between the two shapes, so its
short side is the gap where the shapes run side by side. Against the 0.036 um
that the non-default rule asks for, the gaps are as follows.

.. list-table::
   :header-rows: 1

   * - Class
     - Layer
     - Count
     - Gap (um), against 0.036 by CTS_NDR_*, 0.018 by the LEF
     - First seen
   * - Clock net to VDD or VSS rail
     - M2
     - 21
     - 0.027
     - ECO 1, 20% into its first iteration
   * - Clock net to a signal net
     - M2
     - 7
     - 0.018
     - ECO 1, 20% into its first iteration
   * - Clock net to VDD or VSS rail
     - M1
     - 9
     - 0.018 to 0.025
     - ECO 1, 20% into its first iteration
   * - Clock net to its cell's own pin shape
     - M1
     - 7
     - corner boxes, 0.002 to 0.025 on the short side
     - ECO 1, 20% into its first iteration
   * - Within one clock net
     - M1
     - 1
     - 0.034
     - ECO 1, 20% into its first iteration

No gap where the shapes run side by side is under the LEF's 0.018 um. The
worst is 0.018 um, half of what the non-default rule asks for.

When they show
--------------

The route stage's final report and its report of iteration 10 are empty; its
report of iteration 5 holds one M6 short at lane 2's tile, which was gone by
iteration 10. The ECO round's report is empty too. Its log shows the same kind
of marker on the same layers once it routes over the finished routing (with
its fillers removed), and then clears them::

    [INFO DRT-0199]   Number of violations = 1120.     (iteration 0)
    Metal Spacing      101    219      0     34 ...    (M1, M2, V2, M3)
    [INFO DRT-0199]   Number of violations = 10.       (iteration 3)
    [INFO DRT-0199]   Number of violations = 0.        (iteration 4)

The ECO round keeps no report per iteration, so those 320 markers can't be
matched to the 45 places. ECO 1 routes with the fillers and decaps in place
(all but the two under its buffer), and its markers show before the router
has reached the change::

        Completing 10% with 0 violations.
    [ERROR DRT-1231] Pin lane\[8\].s0_operand_c\[63\]$_DFF_P_/SE does not have access point
        Completing 20% with 45 violations.
    [INFO DRT-0199]   Number of violations = 45.
    Viol/Layer          M1     M2
    Metal Spacing       17     28

Fillers and decaps are placed after detailed routing in every variant
(``5_3_fillcell``, 124,852 cells, and again at the end of the ECO round,
124,903 cells). Of the 45 places, 27 have a decap beside the clock cell and 4
a tap cell. The router's own checker, run on the ECO round's database with
nothing routed, reports 158 markers (M3 to M6, mostly end-of-line rules on
one net), and none of them lies at any of the 45 places. So the 45 are not
in the stored wires as the checker reads them. Our reading is that they come
from the router's own work at the clock pins when it routes again over
finished routing, and that it can clear them only where the fill is out of
the way: the fresh route runs before fill is placed, and the ECO round
removes the fill before it routes. ECO 1 is the only stage that routes with
the fill in place.

Sign-off's DRC windows
----------------------

Sign-off cuts the die into 58 by 24 windows (9.965 by 9.833 um) and runs the
kit's deck on 279 of the 1,392, each cut with 0.6 um of margin. Each window
cut was matched to its square of that grid by the extent of its V1 shapes,
which lies within 0.7 um of the square in all 279 cuts. Both configurations
ran the same 279 windows. 18 of the 45 markers lie in them (the south edge
of the result stage, lanes 0 to 5, and one beside ``wire11038`` in the middle
channel), and 27 do not (the ``axi_clk`` pads at the west edge, the register
bank's clock buffers, and ``core_clk_tap_3_north``). In the 18 that ran,
``violations.txt`` holds no M1 or M2 marker within 0.1 um. The nearest are
supply via array markers (``V5.M6.AUX.2``) and two ``M1.S.2`` markers 0.1 um
away inside flops, all of rules that sign-off counts as stock.

To cover all 45, the kit's deck (sign-off's copy) was run on a cut of ECO 1's
GDS that holds every shape within 1 um of each marker (21 zones). It found no
M1 or M2 marker at any of the 45 places. Within 0.05 um of them it reports
only via array rules of the supply grid (``V5.M6.AUX.2``, ``V6.M7.AUX.2`` and
``V7.M8.AUX.2``, 14 in all), which stock blocks break too.

.. list-table::
   :header-rows: 1

   * - Check at the 45 places
     - Markers
   * - Router, ECO 1 (``6_eco1_drc.rpt``)
     - 45 (17 on M1, 28 on M2)
   * - Router, route stage and ECO round final reports
     - 0
   * - Router's checker on the ECO round's database
     - 0 (158 elsewhere)
   * - Kit deck in sign-off's windows (18 of the 45 places)
     - 0 on M1 and M2
   * - Kit deck on a cut around all 45 places
     - 0 on M1 and M2

Conclusion
----------

The 45 markers break the clock nets' non-default spacing (0.036 um on M1 and
M2), not a rule of the kit. The GDS keeps the LEF's 0.018 um and passes the
kit's deck at every one of the 45 places, so there is no violation to mend
in the layout, and ECO 1's sign-off stands. What does not stand is reading
ECO 1 as free of router markers: its router ends with 45, all of this kind.

The smallest change in the flow is in ECO 1's stage: remove the fill before
``detailed_route`` and place it again afterwards, as the ECO round does,
which cleared markers of the same kind by its fourth iteration. A change at
the source would keep the clock tree's non-default spacing off M1 and M2,
where it can't be met next to a cell's own pins and rails. Neither change
was run.

The cells beside each marker, from ECO 1's database (fill cells within
0.06 um, masters without the ``_ASAP7_75t`` part; window numbers are
sign-off's):

.. list-table::
   :header-rows: 1

   * - Layer
     - Box (um)
     - Between
     - Clock cell beside it
     - Fill beside it
     - Window
   * - M1
     - (2.416, 115.335) to (2.430, 115.353)
     - ``axi_clk_pad_111442``, cell ``axi_clk_pad_011442``
     - ``axi_clk_pad_011442`` (BUFx4_SL)
     - DECAPx10_L
     - no
   * - M1
     - (2.394, 115.382) to (2.430, 115.416)
     - ``axi_clk_pad_111442``
     - ``axi_clk_pad_011442`` (BUFx4_SL)
     - DECAPx10_L
     - no
   * - M2
     - (2.614, 115.524) to (2.651, 115.551)
     - ``VSS``, ``axi_clk_pad_011441``
     - ``axi_clk_pad_011442`` (BUFx4_SL)
     - DECAPx10_L
     - no
   * - M1
     - (9.540, 115.526) to (9.753, 115.551)
     - ``VSS``, ``axi_clk_pad_711448``
     - ``axi_clk_pad_711449`` (BUFx4_SL)
     - DECAPx10_L, DECAPx4_SL
     - no
   * - M1
     - (9.540, 115.526) to (9.558, 115.551)
     - ``VSS``, ``axi_clk_pad_711448``
     - ``axi_clk_pad_711449`` (BUFx4_SL)
     - DECAPx10_L
     - no
   * - M1
     - (9.516, 115.504) to (9.540, 115.526)
     - ``axi_clk_pad_711448``, cell ``axi_clk_pad_711449``
     - ``axi_clk_pad_711449`` (BUFx4_SL)
     - DECAPx10_L
     - no
   * - M1
     - (9.516, 115.515) to (9.540, 115.526)
     - ``axi_clk_pad_711448``, cell ``axi_clk_pad_711449``
     - ``axi_clk_pad_711449`` (BUFx4_SL)
     - DECAPx10_L
     - no
   * - M1
     - (9.516, 115.504) to (9.541, 115.533)
     - ``axi_clk_pad_711448``, cell ``axi_clk_pad_711449``
     - ``axi_clk_pad_711449`` (BUFx4_SL)
     - DECAPx10_L
     - no
   * - M1
     - (9.516, 115.515) to (9.541, 115.533)
     - ``axi_clk_pad_711448``, cell ``axi_clk_pad_711449``
     - ``axi_clk_pad_711449`` (BUFx4_SL)
     - DECAPx10_L
     - no
   * - M1
     - (11.708, 115.432) to (11.733, 115.434)
     - ``axi_clk_pad_911450``, cell ``axi_clk_pad_911451``
     - ``axi_clk_pad_911451`` (BUFx4_SL)
     - DECAPx10_SL
     - no
   * - M2
     - (8.599, 115.524) to (8.636, 115.551)
     - ``VSS``, ``axi_clk_pad_611447``
     - ``axi_clk_pad_611448`` (BUFx4_SL)
     - DECAPx10_L
     - no
   * - M2
     - (9.526, 115.524) to (9.563, 115.551)
     - ``VSS``, ``axi_clk_pad_711448``
     - ``axi_clk_pad_711449`` (BUFx4_SL)
     - DECAPx10_L
     - no
   * - M2
     - (10.606, 115.524) to (10.643, 115.551)
     - ``VSS``, ``axi_clk_pad_811449``
     - ``axi_clk_pad_811450`` (BUFx4_SL)
     - DECAPx10_L
     - no
   * - M1
     - (8.874, 119.313) to (8.910, 119.331)
     - ``VSS``, ``delaynet_0_``
     - ``delaybuf_1_`` (BUFx8_SL)
     - DECAPx10_L, DECAPx4_L
     - no
   * - M2
     - (8.878, 119.304) to (8.915, 119.331)
     - ``VSS``, ``delaynet_0_``
     - ``delaybuf_1_`` (BUFx8_SL)
     - DECAPx10_L, DECAPx4_L
     - no
   * - M2
     - (17.986, 123.129) to (18.023, 123.156)
     - ``VSS``, ``delaynet_3_``
     - ``delaybuf_3_`` (BUFx8_SL)
     - DECAPx10_L
     - no
   * - M1
     - (26.370, 154.953) to (26.406, 154.971)
     - ``VSS``, ``clknet_0_u_register_bank.data_gated_clock``
     - ``clkbuf_1_1__f_u_register_bank.data_gated_clock`` (BUFx8_SL)
     - DECAPx1_L, DECAPx2_L, FILLER_L
     - no
   * - M2
     - (26.374, 154.944) to (26.411, 154.971)
     - ``VSS``, ``clknet_0_u_register_bank.data_gated_clock``
     - ``clkbuf_1_1__f_u_register_bank.data_gated_clock`` (BUFx8_SL)
     - DECAPx1_L, DECAPx2_L, FILLER_L
     - no
   * - M2
     - (40.954, 2.709) to (40.991, 2.736)
     - ``VSS``, ``clknet_0_u_result_stage.lane[0].gated_clock``
     - ``u_result_stage.lane[0].u_gate.u_icg`` (ICGx4_SL), ``clkbuf_0_u_result_stage.lane[0].gated_clock`` (BUFx8_SL)
     - none
     - 98
   * - M2
     - (41.494, 2.664) to (41.531, 2.691)
     - ``u_result_stage.lane[0].gated_clock``, ``VSS``
     - ``_06424_`` (INVx1_L), ``u_result_stage.lane[0].u_gate.u_icg`` (ICGx4_SL)
     - none
     - 98
   * - M2
     - (40.567, 2.826) to (40.604, 2.844)
     - ``scan_en_tree_6_net``, ``u_result_stage.lane[0].gated_clock``
     - ``scan_en_tree_7`` (BUFx8_L), ``clkbuf_0_u_result_stage.lane[0].gated_clock`` (BUFx8_SL)
     - none
     - 98
   * - M2
     - (48.442, 2.628) to (48.479, 2.646)
     - ``clknet_0_core_clk_tap_0_south_clock``, ``net17777``
     - ``_06400_`` (INVx1_L), ``output3521`` (BUFx2_L)
     - FILLERxp5_L
     - 98
   * - M2
     - (55.832, 2.502) to (55.867, 2.520)
     - ``net3850``, ``clknet_0_core_clk_tap_0_south_clock``
     - ``_08946_`` (OR3x1_L), ``clkbuf_0_core_clk_tap_0_south_clock`` (BUFx8_SL)
     - none
     - 84
   * - M2
     - (66.478, 113.022) to (66.515, 113.040)
     - ``tile_result[39]``, ``net11037``
     - ``wire11038`` (BUFx12f_SL)
     - DECAPx2_SL
     - 49
   * - M1
     - (96.570, 35.379) to (96.606, 35.397)
     - ``VDD``, ``clknet_0_u_register_bank.read_gated_clock``
     - ``clkbuf_1_0__f_u_register_bank.read_gated_clock`` (BUFx8_SL), ``clkload8`` (INVx2_L)
     - TAPCELL_L
     - no
   * - M2
     - (96.574, 35.379) to (96.611, 35.406)
     - ``VDD``, ``clknet_0_u_register_bank.read_gated_clock``
     - ``clkbuf_1_0__f_u_register_bank.read_gated_clock`` (BUFx8_SL), ``clkload8`` (INVx2_L)
     - TAPCELL_L
     - no
   * - M1
     - (96.570, 89.613) to (96.606, 89.631)
     - ``VSS``, ``clknet_0_u_register_bank.read_gated_clock``
     - ``clkbuf_1_1__f_u_register_bank.read_gated_clock`` (BUFx8_SL)
     - DECAPx10_L, TAPCELL_L
     - no
   * - M2
     - (96.583, 89.604) to (96.719, 89.631)
     - ``VSS``, ``clknet_0_u_register_bank.read_gated_clock``
     - ``clkbuf_1_1__f_u_register_bank.read_gated_clock`` (BUFx8_SL)
     - DECAPx10_L, TAPCELL_L
     - no
   * - M1
     - (103.374, 112.563) to (103.410, 112.581)
     - ``VDD``, ``clknet_0_axi_clk_regs``
     - ``clkbuf_1_0_0_axi_clk_regs`` (BUFx12_SL)
     - DECAPx10_SL, FILLER_SL
     - no
   * - M2
     - (103.378, 112.554) to (103.415, 112.581)
     - ``VDD``, ``clknet_0_axi_clk_regs``
     - ``clkbuf_1_0_0_axi_clk_regs`` (BUFx12_SL)
     - DECAPx10_SL, FILLER_SL
     - no
   * - M2
     - (120.649, 3.168) to (120.803, 3.186)
     - ``net3005``, ``u_result_stage.lane[2].gated_clock``
     - ``output3008`` (BUFx2_L), ``clkbuf_0_u_result_stage.lane[2].gated_clock`` (BUFx8_SL)
     - FILLER_L, FILLERxp5_L
     - 90
   * - M2
     - (137.371, 2.439) to (137.417, 2.466)
     - ``VDD``, ``clknet_0_u_result_stage.lane[3].gated_clock``
     - ``_07063_`` (INVx1_L), ``u_result_stage.lane[3].s7_result[7]$_DFF_P_`` (SDFHx1_L)
     - none
     - 75
   * - M2
     - (147.802, 8.604) to (147.839, 8.631)
     - ``VSS``, ``core_clk_tap_1_south_clock_regs``
     - ``clkbuf_regs_2_`` (BUFx8_SL), ``clkbuf_0_core_clk_tap_1_south_clock_regs`` (BUFx8_SL)
     - none
     - 73
   * - M2
     - (147.874, 8.649) to (147.911, 8.676)
     - ``VSS``, ``clknet_0_core_clk_tap_1_south_clock_regs``
     - ``clkbuf_regs_2_`` (BUFx8_SL), ``clkbuf_0_core_clk_tap_1_south_clock_regs`` (BUFx8_SL)
     - none
     - 73
   * - M1
     - (162.342, 8.883) to (162.378, 8.901)
     - ``VDD``, ``clknet_0_core_clk_tap_1_south_clock_regs``
     - ``clkbuf_1_1__f_core_clk_tap_1_south_clock_regs`` (BUFx8_SL)
     - DECAPx10_L, FILLERxp5_L
     - 65
   * - M2
     - (162.346, 8.874) to (162.383, 8.901)
     - ``VDD``, ``clknet_0_core_clk_tap_1_south_clock_regs``
     - ``clkbuf_1_1__f_core_clk_tap_1_south_clock_regs`` (BUFx8_SL)
     - DECAPx10_L, FILLERxp5_L
     - 65
   * - M2
     - (162.346, 8.838) to (162.383, 8.856)
     - ``net4271``, ``clknet_0_core_clk_tap_1_south_clock_regs``
     - ``clkbuf_1_1__f_core_clk_tap_1_south_clock_regs`` (BUFx8_SL)
     - DECAPx10_L, FILLERxp5_L
     - 65
   * - M2
     - (192.469, 3.600) to (192.587, 3.618)
     - ``_05863_``, ``clknet_0_u_result_stage.lane[4].gated_clock``
     - ``clkbuf_3_1_0_u_result_stage.lane[4].gated_clock`` (BUFx12_SL)
     - FILLER_L
     - 83
   * - M1
     - (200.430, 2.637) to (200.448, 2.644)
     - cell ``u_result_stage.lane[4].u_gate.u_icg``, ``u_result_stage.lane[4].gated_clock``
     - ``u_result_stage.lane[4].u_gate.u_icg`` (ICGx4_SL), ``hold17814`` (HB4xp67_L)
     - none
     - 59
   * - M2
     - (200.443, 2.664) to (200.480, 2.691)
     - ``u_result_stage.lane[4].gated_clock``, ``VSS``
     - ``u_result_stage.lane[4].u_gate.u_icg`` (ICGx4_SL), ``hold17814`` (HB4xp67_L)
     - none
     - 59
   * - M2
     - (207.526, 2.439) to (207.563, 2.466)
     - ``VDD``, ``clknet_0_core_clk_tap_2_south_clock``
     - ``u_result_stage.lane[4].s7_result[63]$_DFF_P_`` (SDFHx1_L), ``clkbuf_1_0__f_core_clk_tap_2_south_clock`` (BUFx8_SL)
     - FILLER_L
     - 59
   * - M2
     - (227.758, 2.394) to (227.795, 2.421)
     - ``VDD``, ``clknet_0_u_result_stage.lane[5].gated_clock``
     - ``wire6763`` (BUFx4f_L), ``clkbuf_0_u_result_stage.lane[5].gated_clock`` (BUFx8_SL)
     - none
     - 51
   * - M1
     - (264.834, 194.409) to (264.870, 194.427)
     - ``VSS``, ``core_clk_tap_3_north_clock``
     - ``clkbuf_regs_1_`` (BUFx8_SL), ``clkbuf_0_core_clk_tap_3_north_clock_regs`` (BUFx8_SL)
     - FILLER_L
     - no
   * - M2
     - (265.054, 194.634) to (265.091, 194.661)
     - ``VDD``, ``core_clk_tap_3_north_clock_regs``
     - ``clkbuf_regs_1_`` (BUFx8_SL)
     - DECAPx2_L, DECAPx6_L
     - no
   * - M2
     - (264.838, 194.409) to (264.875, 194.436)
     - ``VSS``, ``core_clk_tap_3_north_clock``
     - ``clkbuf_regs_1_`` (BUFx8_SL), ``clkbuf_0_core_clk_tap_3_north_clock_regs`` (BUFx8_SL)
     - FILLER_L
     - no

What was not checked
--------------------

* Neither proposed change was run, so it is not shown that ECO 1's route ends
  with no marker once the fill is out.
* The ECO round's 320 M1 and M2 markers of its first iteration could not be
  placed, because that round keeps no report per iteration.
* The router's checker does not read the stored database as the router does
  in a run (it reports 158 markers on a database whose route ended with none),
  so the statement that the 45 are not in the stored wires rests on it and on
  the GDS, not on a router run.
* The gap of the 7 corner boxes against a cell's own pin was not measured on
  the shapes. Only the box is given.
* The other 1,113 windows of the die were not checked, apart from the cut
  around the 45 places.
