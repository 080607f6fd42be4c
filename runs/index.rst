Sancerre-VFMA runs
==================

Each row is one flow run that decided something. Slack is the worst setup
slack at SS and hold the worst hold slack at FF, both from the flow's own
timing at that stage (no extracted parasitics before routing). The records
below the table give the cause and fix of each run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um²)
     - Cells
   * - tile-1
     - ``vfma_tile``
     - 275aa8f
     - clock tree (trial)
     - −1.7
     - not recorded
     - +10.1
     - not run
     - not run
     - 3,965
     - 31,048
   * - tile-2
     - ``vfma_tile``
     - b13a936
     - GDS and views
     - +2.2
     - 0
     - +6.0
     - 0 (after two extra iterations)
     - 0 (router)
     - 3,893
     - 30,667
   * - top-1
     - ``vfma_top``
     - 0045438, without the tile reset register
     - placement, ideal clocks
     - −328.1
     - −4,610
     - 162 violations, no hold repair yet
     - not run
     - not run
     - 14 tiles and 17,506 own cells
     - 17,506 own, 14,040 taps
   * - tile-2 sign-off
     - ``vfma_tile``
     - b13a936
     - full sign-off, both modes, SS/TT/FF
     - +2.2
     - 0
     - +6.5
     - 0
     - 0 judged (10,465 markers in stock-block rule classes, 36 of 77 windows)
     - 3,893
     - 30,667
   * - top-2
     - ``vfma_top``
     - 0e046f1
     - GDS, full sign-off, both modes, SS/TT/FF
     - −138.3 (sign-off, SS)
     - −596 (12 endpoints)
     - −16.1 (SS), −10.9 (FF)
     - 0
     - 0 (router); sign-off deck not finished
     - 14 tiles and 3,801 own
     - 27,742 own, 14,040 taps
   * - tile-3 sign-off
     - ``vfma_tile``
     - 0e046f1 (tile RTL of b13a936)
     - GDS and views with the setup ECO, full sign-off, both modes, SS/TT/FF
     - +6.1
     - 0
     - +4.6
     - 0
     - 0 judged (10,485 markers in stock-block rule classes, 36 of 77 windows)
     - 3,893
     - 30,667
   * - top-3
     - ``vfma_top``
     - 0e046f1
     - GDS, full sign-off, both modes, SS/TT/FF
     - −50.0 (sign-off, SS)
     - −196 (12 endpoints)
     - −20.8 (FF)
     - 0
     - 0 judged (176,073 markers in stock-block rule classes, 279 of 1,392 windows)
     - 14 tiles and 3,801 own
     - 28,537 own
   * - tile-3 sign-off again
     - ``vfma_tile``
     - 0e046f1 (tile RTL of b13a936)
     - full sign-off on the current limits, database of tile-3
     - +6.1
     - 0
     - +4.6
     - 0
     - 0 judged (10,485 markers in stock-block rule classes, 36 of 77 windows)
     - 3,893
     - 30,667
   * - tile-3 rebuilt
     - ``vfma_tile``
     - 0e046f1 (tile RTL of b13a936)
     - the flow again from synthesis on a replaced machine, full sign-off
     - +6.1
     - 0
     - +4.6
     - 0
     - 0 judged (10,485 markers in stock-block rule classes, 36 of 77 windows)
     - 3,893
     - 30,667
   * - top-4
     - ``vfma_top``
     - 0e046f1
     - GDS before the ECO stage; flat checks; no sign-off
     - −2.25 (flow's extraction, frozen port reference); −39.9 flat
     - −2.8 (flow); −113.9 flat (6 endpoints)
     - −32.3 (flow mode); −17.2 flat (17 endpoints)
     - 0
     - 1 (router, M6 short at lane 12's edge)
     - 14 tiles and 4,084 own
     - 30,581 own
   * - top-5 (first ECO round)
     - ``vfma_top``
     - 0e046f1
     - full sign-off with drc on the first ECO round's database; flat checks
     - −2.2 (sign-off); −16.7 flat (3 port paths)
     - −2.6 (sign-off, 2 endpoints); −41.2 flat
     - −38.0 at FF (sign-off, 9 endpoints)
     - 0
     - 0 (router); sign-off drc: 12 width markers on the clock trunk
     - 14 tiles and 4,093 own
     - 30,760 own
   * - top-5 (second ECO round)
     - ``vfma_top``
     - 0e046f1
     - sign-off of parasitics, slack, clocks and electrical; flat checks
     - +4.9 (sign-off); −16.3 flat (3 port paths)
     - 0 (sign-off); −41.4 flat
     - +0.5 (sign-off, worst of SS, TT, FF); +0.5 flat at FF
     - 0
     - 0 (router); drc not run again (trunk unchanged)
     - not measured (first round: 14 tiles and 4,093 own)
     - 30,763 own
   * - top-6
     - ``vfma_top``
     - 0e046f1
     - detailed route and the first ECO round's repair; stopped when its machine was replaced
     - −38.0 (flow, routed); −8.6 after the first round's repair with inputs at the flat reference
     - −135.4 (flow, routed)
     - −15.6 (the ECO stage's reading of the routed database)
     - 0
     - 0 (router); no sign-off
     - not measured
     - not measured
   * - tile-3 rebuilt again (top-7)
     - ``vfma_tile``
     - 0e046f1
     - full sign-off, SIGNOFF PASS, figures of run tile-3
     - +6.1 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0
     - 3,893
     - 30,667
   * - top-7
     - ``vfma_top``
     - 0e046f1
     - whole build; first ECO round and its full sign-off, SIGNOFF FAIL on hold alone; second round stopped in the router (DRT-1231)
     - +5.3 (sign-off, first round); −8.3 flat
     - 0 (sign-off)
     - −9.45 at FF, 6 endpoints (sign-off)
     - 0
     - 0 (sign-off, 279 windows)
     - 4,100.8
     - 30,837
   * - top-8
     - ``vfma_top``
     - 0e046f1
     - one-round ECO stage on run top-7's routed database; full sign-off, SIGNOFF PASS
     - +4.6 (sign-off); −8.7 flat
     - 0 (sign-off)
     - +3.7 at FF (sign-off)
     - 0
     - 0 (sign-off, 279 windows)
     - 4,104.1
     - 30,870
   * - release-1 (tile)
     - ``vfma_tile``
     - 0e046f1
     - ``make signoff`` from a clean checkout of 03c903f: the whole build and full sign-off, SIGNOFF PASS, figures of run tile-3
     - +6.1 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0 (sign-off)
     - 3,893
     - 30,667
   * - release-1 (top)
     - ``vfma_top``
     - 0e046f1
     - the same ``make signoff``: the whole build, ECO stage and full sign-off, SIGNOFF PASS, figures of run top-8; release 1.0
     - +4.6 (sign-off); −8.7 flat
     - 0 (sign-off)
     - +3.7 at FF (sign-off)
     - 0
     - 0 (sign-off, 279 windows)
     - 4,104.1
     - 30,870
   * - eco-1
     - ``vfma_top``
     - 0e046f1
     - ECO 1 on release 1.0's routed top, five trials: one clock buffer (``BUFx4f_ASAP7_75t_SL``) after lane 0's stage 0 gate clock pad; the final stage ran in run release-1.1
     - +4.6 (sign-off); +0.3 flat (−8.7 before)
     - 0 (sign-off)
     - +3.7 at FF (sign-off)
     - 0
     - 0 (sign-off, 279 windows)
     - 4,104.3
     - 30,871
   * - release-1.1 (tile)
     - ``vfma_tile``
     - 0e046f1
     - ``make signoff`` from a clean checkout of 3a136bf: the whole build and full sign-off, SIGNOFF PASS, figures of run tile-3
     - +6.1 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0 (sign-off)
     - 3,893
     - 30,667
   * - release-1.1 (top)
     - ``vfma_top``
     - 0e046f1
     - the same ``make signoff``: release 1.0 again (SIGNOFF PASS, figures of run top-8), ECO 1 on it and its own sign-off (SIGNOFF PASS on ``vfma_top_eco1``), every own check passing; release 1.1
     - +4.6 (sign-off); +0.3 flat
     - 0 (sign-off)
     - +3.7 at FF (sign-off, flat the same)
     - 0
     - 0 (sign-off, 279 windows)
     - 4,104.3
     - 30,871
   * - compact-tile-1
     - ``vfma_tile`` (compact)
     - 0e046f1
     - the tile of the compact outline at 65% (66.528 × 92.880 um), routed with no violation, setup ECO, views; sign-off passes every check but the first ``--record``
     - +10.9 (sign-off)
     - 0
     - +6.2 (sign-off)
     - 0
     - 0 (sign-off)
     - 3,878
     - 30,506
   * - compact-trials
     - ``vfma_top`` (compact)
     - 0e046f1
     - two placements and one tree stage on the compact tile's early abstract: channels of 9.504 and 7.776 um, nine operand rows; the tree stage found no lane registers (FLW-0823) until they were looked up by name
     - not used (no tile clock in the views)
     - not used
     - not used
     - not run
     - not run
     - not recorded
     - not recorded
   * - compact-top-1
     - ``vfma_top`` (compact)
     - 0e046f1
     - placement and tree on the routed compact tile's views; global routing stopped (overflow beside lane 8's and 9's clock pins on core_clk_tap_4_clock, then GRT-0183)
     - +3.7 (tree stage)
     - not recorded
     - +10.0 (tree stage)
     - stopped
     - not run
     - not recorded
     - not recorded
   * - compact-top-2
     - ``vfma_top`` (compact)
     - 0e046f1
     - tap nets at the default rule; global routing without its repair (GRT-0183 in the router three times with it); routed (0 violations); post-route repair with a DRT-1231 retry and the default rule, routed to 0 violations; sign-off stopped after 26 checks, electrical and slack failed; two more rounds read −72.4 and −66.4 ps (trunks rebuffered), so the flow stays at the first
     - −39.3 (sign-off, first round)
     - −105.5 (sign-off)
     - −3.8 at FF (sign-off)
     - 0
     - 0 (sign-off drc)
     - not recorded
     - not recorded
   * - compact-top-3
     - ``vfma_top`` (compact)
     - 0e046f1
     - global routing without resistance-aware assignment, with its repair (trials grtA and grtC stopped with GRT-0183); routed (0 violations); the repair stage's setup repair stopped at −19.5 ps on lane 0's stage 0 gate enable in sign-off's mode, and its route was stopped; no sign-off
     - −17.0 (final report); −19.5 after the repair stage's setup repair
     - −34.9 (final report)
     - −9.8 at FF (final report, 13 endpoints); +0.1 after the repair stage's hold repair
     - 0
     - 0 (router)
     - not recorded
     - not recorded

Rows of sign-off runs give sign-off's extracted figures; the other rows give
the flow's own timing at the stage reached.

Records
-------

.. toctree::

   tile-1
   lanes
   function-1
   tile-2
   top-1
   top-2
   tile-3
   top-3
   top-4
   top-5
   top-6
   top-7
   top-8
   top-8-views
   release-1
   release-1-views
   eco-1
   release-1.1
   release-1.1-views
   tile-3-stage-slack
   tile-cloning
   top-3-views
   f1-router-markers
   release-1.1-counts
   release-1.1-unchanged
   release-1.1-checks
   compact-tile-1
   compact-tile-1-stage-slack
   compact-trials
   compact-top-2
   compact-top-3
