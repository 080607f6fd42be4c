release-1: make signoff from a clean checkout, release 1.0
===========================================================

This run is the release run: one ``make signoff`` on a fresh clone of commit
03c903f, with an empty build folder, giving both levels' figures in one
invocation. The RTL is that of commit 0e046f1, the flow that of commit 519261f
(one comment changed since, in 3a1de99; the tile at eight threads, the top at
twelve), and the make target that of
commit 03c903f, which runs the RTL-only and tile-only steps beside the top's
flow. Release 1.0 is commit 03c903f (the README's table of releases). The commit that records this run
changes only records, documents and comments (in the Makefile,
scripts/four_state.sh and signoff/pending); no command of the flow, the own
checks or sign-off changed.

What was run
------------

``git clone`` of the repository at 03c903f into a new folder, ``build`` a link
to a new, empty folder, then ``make signoff CORES=14``, which ran on 2026-12-22 from 00:13 to 03:07
UTC and ended with make's error status, from the one own check that misses
(below):

.. list-table::
   :header-rows: 1

   * - Step
     - From, to
     - Threads
   * - four-state check (``scripts/four_state.sh``), beside the tile's flow
     - 00:13 to 00:18 (Icarus built the top in 4 minutes)
     - 1
   * - tile flow to GDS, abstract and SS/TT/FF views
     - 00:13 to 00:45
     - 8
   * - tile's own checks (fanout, Vt share, chains, scan shift)
     - 00:45 to 00:46
     - 1
   * - top flow to the routed, reported database
     - 00:45 to 01:41
     - 12
   * - tile's full sign-off, beside the top's flow
     - 00:47 to 01:02
     - 3
   * - top's ECO stage, final report and GDS
     - 01:41 to 02:10
     - 12
   * - top's full sign-off
     - 02:10 to 02:41
     - 14
   * - top's own checks, flat insertion and flat timing
     - 02:41 to 03:07
     - 1

Each level's sign-off wrote its figures to runs/signoff.csv (``--record``).
The file came out identical to the one that runs tile-3 and top-8 wrote.

Same design as runs tile-3 and top-8
------------------------------------

The build repeats exactly at the pinned thread counts. Against the databases
of runs top-7 (tile) and top-8 (top), made in an earlier build folder from the
same committed inputs:

* the tile's final netlist and its SS view are byte-identical;
* the top's final netlist is byte-identical, and its final SPEF differs only in
  the ``*DATE`` line;
* the ECO stage printed the same lines as in run top-8 (before: setup
  −38.0 ps, hold −15.6 ps; 18 clock leaf buffers; 25 resized, 53 hold buffers;
  after: setup −8.6 ps, hold 0.0 ps, 190 nets touched);
* the layout picture of the top, written by ``flow/scripts/picture.tcl`` at
  0.5 um a pixel, is byte-identical with runs/top-8-route.png, so no new
  picture is committed.

Both levels' GDS files hold the same records in the same order as the earlier
build's; read record by record, they differ only in the time stamps of the
library and structure headers (BGNLIB, BGNSTR).

Sign-off
--------

``vfma_tile``, at three threads (15 minutes)::

    PASS  slack        30 of 30 items passed, 311 s
    PASS  drc          3 of 3 items passed, 791 s
    PASS  mutants      2 of 2 items passed, 904 s
    figures: synth_cells=29730 die_area_um2=6929.3 core_area_um2=6567.3 cell_area_um2=3893.4 wire_length_um=1.5379e+05 power_mw=14.548 period_ns=0.943 setup_slack_ns=0.006131 hold_slack_ns=0.004595 timed_endpoints=13575 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS vfma_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +6.13 ps at SS, hold +4.60 ps at FF; IR 0.35% (2.42 mV on VSS); mutants
100% of all and 90% of control mutants; coverage 100% of lines, 98.7% of
branches. These are run tile-3's figures.

``vfma_top``, at fourteen threads (31 minutes)::

    PASS  slack        30 of 30 items passed, 65 s
    PASS  clocks       16 of 16 items passed, 655 s
    PASS  drc          3 of 3 items passed, 1638 s
    PASS  mutants      2 of 2 items passed, 1864 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: bench_ops_per_cycle=1 bench_latency_cycles=8 synth_cells=10403 die_area_um2=1.3639e+05 core_area_um2=1.3463e+05 cell_area_um2=4104.1 wire_length_um=6.2057e+05 power_mw=235.14 period_ns=0.943 setup_slack_ns=0.004612 hold_slack_ns=0.003683 timed_endpoints=29664 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS vfma_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

* slack: setup +4.61 ps at SS (``lane[3].s0_operand_b[3]`` into its tile's
  ``in_operand_b[3]``), +92.0 ps at TT, +133.8 ps at FF; hold +3.68 ps at FF
  (a scan path into ``lane[9].s0_operand_c[7]``), +12.0 ps at TT, +21.5 ps at
  SS; shift the same for hold, setup at least +1,664.8 ps.
* clocks: port register skew 33.1 ps on ``core_clk`` and 40.7 ps on
  ``axi_clk`` at SS (limits 47.15 and 94.3 ps); clock pin slew 30.2 ps at worst
  at TT (limit 60 ps).
* drc: no marker in the 279 windows of 1,392 that the deck ran on.
* electrical, parasitics, routing, lvs, equiv, gatesim, crossings: pass.
* ir: 1.05% (7.32 mV) on VDD, 0.96% on VSS, at the modelled bump array.
* power: 235.1 mW on the workload run at TT, 203.7 mW of it in the fourteen
  tiles.
* bench: latency 8 cycles, one operation a cycle. Coverage 100% of lines,
  98.8% of branches; mutants 93.3% of all and 85.0% of control mutants.
* goals: die 136,387 um² (at most 137,000). 30,870 cells placed in the top,
  407,851 over both levels.

These are run top-8's figures, from the same database.

Own checks
----------

* four-state: the three checks pass (control outputs known from edge 3,
  masked lanes zero and enabled lanes known at edge 12).
* Tile, on its final database: fanout (worst 61, limit 64), Vt share, chains
  and scan shift pass.
* Top, on its final database: SLVT 4.5% of 30,870 cells (limit 35%); chains;
  scan shift over 20 chains: pass.
* ``scripts/clock_latency.tcl``, flat on sign-off's netlists and SS
  extraction of both levels: insertion 539.4 ps at worst (limit 595), skew
  78.3 ps over 41,582 registers (limit 100): pass.
* ``scripts/flat_timing.tcl``, the same netlists and extraction:
  setup in func at SS fails, the other three jobs pass::

    FAIL flat_timing setup func SS worst slack -8.7 ps, total -8.7 ps, 1 endpoints failing, 14 tiles, parasitics read (op_valid to lane[0].u_operand_gate.u_icg/ENA)
    PASS flat_timing hold func FF worst slack 3.7 ps, total 0.0 ps, 0 endpoints failing, 14 tiles, parasitics read (lane[10].s0_operand_a[22]$_DFF_P_/QN to lane[9].s0_operand_c[7]$_DFF_P_/SI)
    PASS flat_timing setup shift SS worst slack 1664.8 ps, total 0.0 ps, 0 endpoints failing, 14 tiles, parasitics read (axi_rst_n to s_axi_bvalid)
    PASS flat_timing hold shift FF worst slack 3.7 ps, total 0.0 ps, 0 endpoints failing, 14 tiles, parasitics read (lane[10].s0_operand_a[22]$_DFF_P_/QN to lane[9].s0_operand_c[7]$_DFF_P_/SI)

  No path across the tile boundary fails.

What stays listed
-----------------

* Flat setup at lane 0's stage 0 gate enable, −8.7 ps at SS on one endpoint
  (``op_valid`` to ``lane[0].u_operand_gate.u_icg/ENA``), a miss listed under
  the three-attempt rule in signoff/pending with its cause and what would be
  tried next (run top-7 record, "The stage 0 gate enable of lane 0"; run top-8
  record, "What stays open"). Sign-off times the input at the mean clock
  arrival of the top's registers and passes the endpoint; the flat check times
  it at the mean over both levels' registers, 20.9 ps later (the ECO stage's
  FLW-0789 line).
* Mutants that survive in the sign-off samples (at the top the same as in
  run top-8; the tile's earlier samples were not kept to compare): at the
  tile, control mutants 92 (``s4_valid`` stuck at 1) and 94 (the
  valid pipeline's reset term stuck at 1) of vfma_tile_control; at the top,
  control mutants 102, 103 and 110 (one tile's ``s1_valid`` stuck at 1) and
  datapath mutants 11 and 24 (runs/function-1.rst gives the top's). The
  control mutants only open a stage's clock gate while it is idle, or leave
  the valid pipeline unknown until the first idle cycles have flushed it.
  After this run the tile's bench gained a test that does see the tile's two
  (commit b013f00): the tile's outputs must hold between results, and a reset
  in mid-traffic must drop every operation still in stages 1 to 5. Mutant 92
  and mutant 94 (which the draw places on ``s2_valid``'s reset) fail it, so
  the tile's sample now catches 30 of 30 and 20 of 20. The top's three cannot
  be seen at the block's ports, because stage 7 loads only on the top's own
  valid bit and a tile's stages are reloaded whole by the next operation
  (specification, "Pipeline"); faults of the same kind in the tile's own
  sample (92, 94) are what its new test catches. The top's datapath mutants 11 and 24 stay listed.
* Mutant scores are those of this run's samples. A clean ``make signoff`` of
  commit f86adb5 on another machine (``CORES=14``, 2 hours 20 minutes)
  repeated this run's figures and its flat setup miss, and gave the top's
  control mutants 90% (18 of 20, mutant 103 set aside by the command and
  another drawn) where this run gave 85%, with 102 and 110 surviving in both.
  The share can move between runs of the same commit while the survivors stay.
* Because of the flat setup miss, ``make signoff`` ended with a failing status
  (``make: *** [Makefile:233: signoff] Error 1``: the recipe's status 1, and
  make's own exit status 2), as it is written to do when any step fails; every
  other step passed. Run release-1.1 closed the miss with ECO 1
  (runs/eco-1.rst, runs/release-1.1.rst).

Release
-------

Release 1.0 is commit 03c903f: both levels give SIGNOFF PASS
from its clean checkout, and every own check passes except the flat setup miss
above. The hand-off views of this run are in runs/release-1-views.rst.
