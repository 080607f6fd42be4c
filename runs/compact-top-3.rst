compact-top-3: the compact top with its repair at global routing
================================================================

This run built the compact top again, on the compact tile of the flow
settings of commit 3e10e2f (the tile at eight threads, the top at twelve). Its
floorplan, placement and tree stage repeat run compact-top-2's to the printed
figure (the same outline, the same four outer gate pads and the same
``FLW-0820`` and ``FLW-0824`` lines), so three trials of global routing ran on
that tree, each a flow variant of its own with the tree stage's database copied
in (``make -f $FLOW_HOME/Makefile ... FLOW_VARIANT=NAME do-5_1_grt``).

Global routing
--------------

In run compact-top-2 the resizer's repair at global routing had stopped three
times in the router's 3D maze routing (``GRT-0183``, heap underflow), and the
compact top had gone to detailed routing without it. The three trials:

.. list-table::
   :header-rows: 1

   * - Trial
     - First route
     - Routes after each repair
     - Result
   * - grtA
     - resistance-aware (``ENABLE_RESISTANCE_AWARE = 1``)
     - a whole new route of the design, resistance-aware (a hook after the
       stage, with ORFS's repair helpers)
     - stopped after the design repair: ``GRT-0183`` on net16766, the net of
       run compact-top-2's first stop
   * - grtC
     - resistance-aware
     - incremental, not resistance-aware (the same hook)
     - stopped there in the same way, on net16766
   * - grtB
     - not resistance-aware
     - incremental, not resistance-aware (ORFS's own repair,
       ``SKIP_INCREMENTAL_REPAIR = 0``)
     - ran to its end in 35 minutes

Both stopped trials read, before their repair, what run compact-top-2 had
read on the same route::

    [INFO FLW-0830] Global route before repair: setup 0.4 ps, hold -4.7 ps, 17 slew violators

The stop thus follows the resistance-aware layer assignment of the first
route, not the incremental mode. Trial grtB's first route had no overflow,
with M2 to M7 at 26.9, 34.3, 20.0, 18.4, 7.0 and 2.1% (compact-top-2's
resistance-aware route: 26.5, 32.8, 19.2, 18.7, 8.4 and 4.6%), and 630,608 um
of wire. Its repair found 71 slew violations and 188 long wires (226 buffers
in 227 nets), repaired six setup endpoints (decode's format trunk to lane 13,
the gate enables of lanes 0, 1 and 13, lane 12's stage 7 flags and a decode
lane enable; from -27.3 ps to +1.3 ps) and 2,149 hold endpoints (3,122 hold
buffers). Its report, on the global route's parasitics::

    worst slack max 2.63
    max slew violation count 0
    max cap violation count 0
    setup violation count 0
    hold violation count 0

The compact top now routes without resistance-aware layer assignment and
repairs at global routing (commit 3e10e2f). The trial hooks are not
committed. The flow's global routing stage of this run is trial grtB's,
copied into the flow's own variant, since it ran on the same database with
the settings that the configuration now holds.

Detailed routing and the final report
-------------------------------------

.. image:: compact-top-3-route.png
   :alt: The routed compact top of run compact-top-3 before its repair stage (flow/scripts/picture.tcl at 0.5 um a pixel, on the flow's 6_final.odb)

Detailed routing ran seven iterations (7,492, 662, 245, 4, 4, 1 and 0
violations; 70 minutes beside release 1.1's own route). The final report, on
the flow's extraction and in the flow's mode, read 5 setup and 13 hold
violators, and no slew, capacitance or fanout violator::

    worst slack max -17.00
    tns max -34.94
    setup violation count 5
    hold violation count 13

The worst setup path runs from ``core_rst_n`` through a hold cell that the
repair at global routing put at the port (HB4xp67, 79.5 ps), its input
buffer, an INVx1 with seven loads (135 ps of slew) and a NOR2x1 (197 ps) to
``u_result_stage.res_valid``; the worst hold path (-9.8 ps at FF) from
``scan_in[80]`` into lane 8's tile.

The repair stage
----------------

The post-route repair stage (``make OUTLINE=compact top-eco``, with the
wrapper's dont-use list) read, in sign-off's modes::

    [INFO FLW-0780] ECO before: setup -37.5 ps, hold -1.4 ps, 0 slew violators
    [INFO FLW-0780] ECO func after repair: setup -19.5 ps, hold 0.1 ps, 0 slew violators
    [INFO FLW-0780] ECO shift after repair: setup 1682.5 ps, hold 0.1 ps, 0 slew violators
    [INFO FLW-0781] ECO: 138 nets touched, 71 wires removed

Run compact-top-2's stage had read -28.5 ps of setup, -29.9 ps of hold and 29
slew violators before its repair; this one has no slew violator and almost
no hold miss, but its setup repair (13 cells resized, one pin swap) stopped at
-19.5 ps on lane 0's stage 0 operand gate enable (``RSZ-0062``), from -29.9
ps, with two endpoints left. Without resistance-aware layer assignment the
op_valid trunk to the west columns is routed on the lower layers again, which
is the cost that run top-4 measured on the released top (lane 0's gate enable
-42.2 ps without the setting, +30.8 ps with it).

The stage's detailed route did not finish. It was paused to leave the
machine to release 1.1's rebuild (runs/release-1.1-checks.rst), whose own
repair stage the kernel then stopped for want of memory while the paused
route still held 16 GB, and it was stopped for good so that release 1.1's
stage could run again. The compact top of this run has no routed repair round
and no sign-off; the figures above are the flow's own.

Where the compact top stands
----------------------------

Three different attempts at the compact top's setup have now missed:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setup
     - What limits it
   * - the post-route repair stage alone, no repair at global routing
       (run compact-top-2, first round)
     - -39.3 ps at sign-off (decode's format trunk to lanes 1 and 13)
     - the stage buffers the routed broadcast trunks by estimate and can size
       them, but not take a buffer out
   * - a second post-route round, with and without the dont-use list (run
       compact-top-2)
     - -66.4 and -72.4 ps at the stage's final report
     - the same: each round strings more BUFx2 on the trunks
   * - repair at global routing without resistance-aware layer assignment
       (this run)
     - -17.0 ps at the final report, -19.5 ps after the repair stage's
       setup repair in sign-off's mode (lane 0's stage 0 gate enable)
     - the op_valid trunk to the west columns on the lower layers; with
       resistance-aware assignment the router stops (GRT-0183)

The best sign-off figure stays -39.3 ps (run compact-top-2). The next step
that the figures point to is on the gate enable alone: lane 0's stage 0 gate
had 201.5 ps of slack on its registers at the tree stage, so a clock buffer
after its pad in a scripted ECO on the routed repair round, as ECO 1 does on
release 1.0's top, or a larger outer gate pad in the tree stage, gives its
enable the 20 ps that it lacks.
