compact-top-1 and compact-top-2: the compact top, global routing and the repair stage
=====================================================================================

These runs built the compact top on the routed compact tile's views (run
compact-tile-1) at twelve threads: the floorplan, the placement and the tree
stage once (flow settings of commit 83d930b), then global routing, detailed
routing and the post-route repair stage again after each fix below. The
outline came out as the specification derives it::

    top_plan: 14 tiles of 66.528 x 92.88 um in 7 columns
    top_plan: column pitch 74.304 um, column channel 7.776 um, middle channel 10.800 um
    top_plan: die 545.130 x 218.700 um, core margin 1.080 um

.. image:: compact-top-2-route.png
   :alt: The routed compact top after its first post-route repair round (flow/scripts/picture.tcl at 0.5 um a pixel)

The tree stage padded all four outer gates, and each enable gained about 14 ps::

    [INFO FLW-0820] Lane 0 stage 0 operand gate: enable slack -52.8 ps before its pad, -38.8 ps after, gate clock 448.0 to 463.4 ps, registers 201.5 ps
    [INFO FLW-0820] Lane 1 stage 0 operand gate: enable slack -42.3 ps before its pad, -28.7 ps after, gate clock 448.1 to 463.4 ps, registers 26.6 ps
    [INFO FLW-0820] Lane 12 stage 0 operand gate: enable slack -31.5 ps before its pad, -17.3 ps after, gate clock 443.3 to 458.7 ps, registers 168.1 ps
    [INFO FLW-0820] Lane 13 stage 0 operand gate: enable slack -42.8 ps before its pad, -29.1 ps after, gate clock 443.1 to 458.4 ps, registers 39.3 ps
    [INFO FLW-0824] Lane 0 stage 0 operand gate enable: setup slack 4.6 ps, gate clock 463.6 ps at SS
    [INFO FLW-0824] Lane 1 stage 0 operand gate enable: setup slack 7.8 ps, gate clock 464.1 ps at SS
    [INFO FLW-0824] Lane 12 stage 0 operand gate enable: setup slack 15.6 ps, gate clock 457.9 ps at SS
    [INFO FLW-0824] Lane 13 stage 0 operand gate enable: setup slack 5.0 ps, gate clock 458.1 ps at SS

The tile pins arrived at 323 to 331 ps and the top's registers at 514 to 535
ps (placement estimates), balanced to the compact tile's flops at about 529 ps.
After its repair the tree stage had +3.7 ps of setup and +10.0 ps of hold.

Global routing
--------------

Run compact-top-1's global routing never removed its overflow. All of it lay
on one net, column 4's tap net, in the routing cells beside lanes 8's and 9's
clock pins, which had no capacity for the trunk's double spacing::

    violation type: Horizontal congestion
        srcs: net:core_clk_tap_4_clock
        comment: capacity:0 usage:200 overflow:200
        bbox = (324.9000, 160.1700) - (325.4700, 160.7400) on Layer -
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk_tap_4_clock
    [ERROR GRT-0183] Net _06105_: heap underflow during 3D maze routing.

The tile's clock pin is an M4 shape of 0.084 by 0.024 um on its west edge, and
column 4's tile edge lies 6 nm before a routing cell's edge, so the cell that
holds the pin lies inside the tile. Release 1.1's column 1 showed the same
overflow with a capacity of 1 and recovered. Two trials on the same tree
database decided the fix: a router grid shifted by 26 nm failed in the same
way, and the tap nets at the default rule routed with no overflow after 6
extra iterations. The compact top now routes its tap nets at the default rule
(``TOP_TAP_RULE``), and the trunk and H-tree keep theirs. M2 to M7 were then
26.5, 32.8, 19.2, 18.7, 8.4 and 4.6% used.

In run compact-top-2 the resizer's repair after global routing stopped in the
router's incremental maze routing, at about 2,000 nets into ``repair_design``::

    [ERROR GRT-0183] Net net16766: heap underflow during 3D maze routing.

It stopped again with every non-default rule taken off and with only the
tree's own rules taken off (net16763 and net16744). In a session of its own
the failing net was net16748, from a wire buffer in channel 2 (175.3, 197.4 um)
to one in channel 3 (244.3, 187.7 um), strung across lane 4's tile at the
height of the north row, where no horizontal layer is free. This is the
router's known heap underflow in incremental routing. Without the repair at
global routing the same database routed globally with no overflow, +0.4 ps of
setup on the global route's parasitics, 17 slew violators (402 ps at worst,
limit 320) and −4.7 ps of hold, which the post-route repair stage takes on. The
compact top now sets ``SKIP_INCREMENTAL_REPAIR``.

Detailed routing and the repair stage
-------------------------------------

Detailed routing took 29 minutes and five iterations (6,199, 740, 373, 11 and
0 violations). The final report read −13.1 ps of setup and −29.9 ps of hold.
The repair stage (``make top-eco``) then read and repaired on the final
extraction::

    [INFO FLW-0780] ECO before: setup -28.5 ps, hold -29.9 ps, 29 slew violators
    [INFO FLW-0780] ECO func after repair: setup 3.3 ps, hold 0.3 ps, 1 slew violators
    [INFO FLW-0780] ECO shift after repair: setup 1684.1 ps, hold 0.3 ps, 1 slew violators
    [INFO FLW-0781] ECO: 157 nets touched, 81 wires removed

Its detailed route stopped in its second pass with DRT-1231 on lane 3's stage 0
register SE pin, which the repair had not touched, as ECO 1's did on release
1.0's top. The compact outline's stage (flow/top_compact/eco.tcl) now gives such
a net new wires and routes again. The second attempt ran all 64 iterations and
kept 357 markers: 312 of them on M1 and M2 beside clock cells, where the clock
tree's own rule asks for 0.036 um of spacing and the technology for 0.018
(the kind that runs/f1-router-markers.rst reads in ECO 1, which the kit's deck
passes), and 45 others, 14 of them shorts::

    Viol/Layer          M1     M2     M3     V3     M4     V5
    CutSpcTbl            0      0      0      3      0      4
    EOL                  0      1      1      0      0      0
    Metal Spacing      102    210      5      0      0      0
    Short                0     12      2      0      1      0
    [ERROR FLW-0782] ECO: detailed routing left 357 violations

The stage now routes at the default rule, as sign-off's routing check reads the
nets, and keeps the wires that the rule gave them. With that (118 nets) the
same stage routed to no violation in four iterations (1,108, 41, 37, 20, 1, 1
and 0 markers), and the final report's marker file is empty.

Sign-off of the first round
---------------------------

``signoff run signoff/vfma_top_compact.toml -j 14 --record`` on the first
round's database ran 26 checks in 34 minutes before it was stopped for the
second round. Two failed, and lock, placement, size, structure, design,
equiv, grid, parasitics, corners, rtl, macros, crossings, routing, lvs, power,
bench, gatesim, ir, coverage, exceptions, clocks, constrained, sdc and drc
passed::

    FAIL  electrical   1 of 13 items passed
        fail slew/func/SS: 24 pins over; worst _12027_/B 0.5677 ns (at most 0.32), _12060_/A2 0.5603 ns (at most 0.32)
        fail capacitance/func/SS: 5 pins over; worst wire16722/Y 29.38 fF (at most 23.04), load_slew16721/Y 27.43 fF (at most 23.04)
        fail slew/func/FF: 3 pins over; worst lane[5].u_tile/in_negate_addend 0.09165 ns (at most 0.08), lane[5].u_tile/in_round[1] 0.08711 ns (at most 0.08)
    FAIL  slack        27 of 30 items passed
        fail setup/func/SS: -0.039333 ns (at least 0), u_decode.s0_format[0]$_DFF_P_/QN to lane[13].u_tile/in_format[0]; 5 of 11354 endpoints miss, by 0.1055 ns in all
        fail hold/func/FF: -0.003813 ns (at least 0), u_register_bank.write_data[12]$_DFF_P_/QN to u_register_bank.write_response_pending$_SDFF_PN0_/SI; 1 of 15594 endpoints miss

The repair had sized its new buffers on estimates, and the routed wires came
out longer: the setup miss runs through ``wire16736``, a BUFx2 that drives
21 fF with 102 ps of slew on decode's format trunk. Five of the capacitance
misses are HB1xp67 hold cells that the repair used as wire and load-slew
buffers (``wire16722``, ``load_slew16721``). The stage's session loads the
design without the platform's dont-use list, which every ORFS stage sets for
itself; in release 1.1 the repair at global routing had left this stage
nothing to buffer, so it never showed.

Two more rounds
---------------

A second round of the same stage on the first round's database (flow variant
eco2, from a make target that is gone again) read exactly what sign-off had read (setup −39.3
ps, hold −3.8 ps, 24 slew violators), repaired to +4.5 and +6.5 ps and routed
to no violation, but its final report read −72.4 ps: its repair had put two
more HB1xp67 in series on the format trunk to lane 1 (119 ps in the second).
A third attempt ran the second round again with the platform's dont-use list
set for the slew and capacitance repair (the hold cells freed again for hold
repair, as in the tree stage). It used no hold cell as a buffer, routed to no
violation and left no capacitance violator, but its final report read −66.4
ps (tns −218.8 ps) on the same trunk to lane 13: the repair had upsized
``wire16736`` to BUFx12f and then strung two BUFx2 (``wire16783``,
``load_slew16782``, 72 ps) after it::

    v wire16736/Y (BUFx12f_ASAP7_75t_SL)
    v wire16783/Y (BUFx2_ASAP7_75t_SL)       27.4 ps
    v load_slew16782/Y (BUFx2_ASAP7_75t_SL)  44.7 ps
    v in_format_0_trunk_0_south_510628/A     846.3 ps

Each round repairs slew by wire buffering on the designed broadcast trunks,
whose routed wires it did not plan, and its setup repair only sizes and swaps,
so it cannot take a buffer out again. In release 1.1 the repair at global
routing had buffered these nets once, on the global route, before detailed
routing. The committed flow stays at the first round, the best of the three
(−39.3 ps), and the compact top is not signed off. The next attempt should
keep the post-route repair off the trunk nets (as the tree stage keeps them
from repair until global routing) or restore the repair at global routing
around the router's GRT-0183.

Outer gate enables
------------------

``make OUTLINE=compact outer-enables`` times the outer columns' stage 0 gate
enables at SS and their registers' hold at FF in sign-off's functional mode on
the flow's extraction, one corner a session, before the post-route repair
(variant base) and after its first round (variant eco)::

    [INFO FLW-0811] base at slow: lane 0 gate clock 378.4 ps, enable setup slack 38.7 ps, registers' worst hold slack 36.3 ps
    [INFO FLW-0811] eco at slow: lane 0 gate clock 384.7 ps, enable setup slack 43.0 ps, registers' worst hold slack 36.3 ps

.. list-table::
   :header-rows: 1

   * - Gate enable, setup at SS
     - release-1.1 (one corner, make eco1-paths)
     - Compact, before the repair stage
     - Compact, after its first round
   * - lane 0
     - +26.0 ps
     - +38.7 ps
     - +43.0 ps
   * - lane 1
     - +20.9 ps
     - +39.2 ps
     - +44.0 ps
   * - lane 12
     - not reported
     - +24.3 ps
     - +27.3 ps
   * - lane 13
     - not reported
     - +17.0 ps
     - +19.9 ps
   * - outer registers' hold at FF
     - +4.8 ps (lane 0's scan input from lane 1)
     - +9.7 ps
     - +9.7 ps

These sessions take the SDC's port reference over the top's registers alone.
The flat check, whose reference includes the tile flops, read lane 1's enable
about 20 ps lower in release 1.1 (runs/eco-1.rst), so the compact enables
should keep about 20 ps flat; the flat check has not run on the compact top.

Hold cells
----------

``scripts/floorplan_counts.tcl`` (section ``hold``) on the final databases:

.. list-table::
   :header-rows: 1

   * - Hold cells of the top
     - release-1.1 (ECO 1's database)
     - Compact, first repair round
   * - HB4xp67 and other HB cells
     - 6,083 (620.8 um²)
     - 5,932 (605.0 um²)
   * - Buffers named ``hold*``
     - 1,091 (79.5 um²)
     - 0
   * - All
     - 7,174 cells, 700.4 um²
     - 5,932 cells, 605.0 um²
   * - In the north band
     - 6,600 cells, 644.2 um², 12.0% of its rows
     - 5,547 cells, 566.1 um², 11.2% of its rows
   * - North band fill, all cells
     - 42.1%
     - 41.4%

The hold buffers of release 1.1 came from the repair at global routing, which
the compact top does not run. The compact north band carries 6% less row area
and about as much logic, so it fills as before.

Own checks on the first round
-----------------------------

The own checks ran on the first round's database, the flat ones with the
flow's extraction of the top (the extraction that the repair stage and
sign-off agree on, setup −39.3 ps and hold −3.8 ps in both) and sign-off's
extraction of the compact tile (run compact-tile-1)::

    PASS clock_latency insertion delay 516.8 ps at u_register_bank.write_data_held$_SDFF_PN0_/CLK (limit 595 ps)
    PASS clock_latency skew 78.8 ps over 41582 registers of both levels (limit 100 ps, 137.4 ps with derates)
    FAIL flat_timing setup func SS worst slack -11.7 ps, total -125.7 ps, 20 endpoints failing, 14 tiles, parasitics read
    FAIL flat_timing hold func FF worst slack -3.8 ps, total -3.8 ps, 1 endpoints failing, 14 tiles, parasitics read
    PASS flat_timing setup shift SS worst slack 1680.4 ps, total 0.0 ps, 0 endpoints failing, 14 tiles, parasitics read
    FAIL flat_timing hold shift FF worst slack -3.8 ps, total -3.8 ps, 1 endpoints failing, 14 tiles, parasitics read
    PASS vt_mix vfma_top SLVT 4.3% of 28004 cells (limit 35%)
    PASS chains 4188 of 4188 scan flops on a chain
    PASS scan_shift 20 chains checked

The flat setup misses are the same trunk paths into lane 13's tile, read
inside the tile (−11.7 ps at a stage 1 Booth register) where sign-off of the
top alone reads them against the tile view (−39.3 ps), and the core reset
port into the result stage's valid register (−11.5 ps), which sign-off of the
top passes on its own port reference. No stage 0 gate enable
is among the failing or nearly failing endpoints. Hold fails in both modes on
the one register bank scan input that sign-off names.
