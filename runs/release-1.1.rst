release-1.1: make signoff from a clean checkout, release 1.1
=============================================================

This run is the release run of release 1.1: one ``make signoff`` on a fresh
clone of commit 3a136bf, with an empty build folder. It built release 1.0 from
the committed files (the RTL of commit 0e046f1 and release 1.0's constraints
and flow scripts, unchanged; the tile at eight threads, the top at twelve), ran
ECO 1 on release 1.0's routed top (eco/eco1.tcl at eight threads,
runs/eco-1.rst), and signed off the tile, release 1.0's top and the ECO's own
configuration, then ran every own check, the top's on the ECO's database. The
commits after 3a136bf change records, documents, a report target
(``make eco1-paths``) and signoff/pending; no command that ``make signoff``
runs changed.

What was run
------------

``git clone`` of the repository at 3a136bf into a new folder, ``build`` a link
to a new, empty folder, then ``make signoff CORES=14``, which ran on
2026-12-22 and 2026-12-23 from 20:57 to 00:54 UTC (3 hours 57 minutes) and
ended with status 0. The times below are those of each step's last output
file:

.. list-table::
   :header-rows: 1

   * - Step
     - From, to
     - Threads
   * - four-state check (``scripts/four_state.sh``), beside the tile's flow
     - 20:57 to 21:01
     - 1
   * - tile flow to GDS, abstract and SS/TT/FF views
     - 20:57 to 21:29
     - 8
   * - tile's own checks (fanout, Vt share, chains, scan shift)
     - 21:29 to 21:30
     - 1
   * - top flow to the routed, reported database
     - 21:30 to 22:28
     - 12
   * - tile's full sign-off, beside the top's flow
     - 21:30 to 21:45
     - 3
   * - top's ECO stage (release 1.0's last step), final report and GDS
     - 22:28 to 22:55
     - 12
   * - release 1.0's full sign-off (``vfma_top``)
     - 22:55 to 23:44
     - 7
   * - ECO 1 (``make eco1``), beside it, with its final report and GDS
     - 22:55 to 23:36
     - 8
   * - ECO 1's full sign-off (``vfma_top_eco1``)
     - 23:36 to 00:27
     - 7
   * - top's own checks on ECO 1's database, flat insertion and flat timing
     - 00:27 to 00:54
     - 1

Each sign-off wrote its figures to runs/signoff.csv (``--record``). The rows
of ``vfma_tile`` and ``vfma_top`` came out identical to run release-1's; the
rows of ``vfma_top_eco1`` are new.

Release 1.0 again
-----------------

The tile's sign-off and release 1.0's top sign-off gave run release-1's
figures, digit for digit in the summary lines::

    figures: synth_cells=29730 die_area_um2=6929.3 core_area_um2=6567.3 cell_area_um2=3893.4 wire_length_um=1.5379e+05 power_mw=14.548 period_ns=0.943 setup_slack_ns=0.006131 hold_slack_ns=0.004595 timed_endpoints=13575 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS vfma_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

    figures: bench_ops_per_cycle=1 bench_latency_cycles=8 synth_cells=10403 die_area_um2=1.3639e+05 core_area_um2=1.3463e+05 cell_area_um2=4104.1 wire_length_um=6.2057e+05 power_mw=235.14 period_ns=0.943 setup_slack_ns=0.004612 hold_slack_ns=0.003683 timed_endpoints=29664 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS vfma_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

ECO 1's stage printed release 1.0's figures for the gate before the change
(``FLW-0801``: clock 390.6 ps late at SS, enable 11.7 ps with both corners
loaded), as in its trials on the earlier build.

ECO 1's sign-off
----------------

``signoff run signoff/vfma_top_eco1.toml -j 7 --record`` (51 minutes)::

    PASS  slack        30 of 30 items passed, 69 s
    PASS  frozen       12 of 12 items passed, 106 s
            note: clock_tree: frozen.except allows 2 changes
    PASS  mutants      2 of 2 items passed, 2801 s
    PASS  drc          3 of 3 items passed, 3063 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        11 of 11 items passed, 0 s
    figures: bench_ops_per_cycle=1 bench_latency_cycles=8 synth_cells=10403 die_area_um2=1.3639e+05 core_area_um2=1.3463e+05 cell_area_um2=4104.3 wire_length_um=6.2058e+05 power_mw=235.14 period_ns=0.943 setup_slack_ns=0.004633 hold_slack_ns=0.003746 timed_endpoints=29664 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS vfma_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

* slack: setup +4.63 ps at SS, +102.5 ps at TT, +140.9 ps at FF; hold
  +3.75 ps at FF, +11.6 ps at TT, +21.0 ps at SS; ``shift`` the same for hold,
  setup at least +1,664.8 ps.
* frozen: ports, pins, pin order, outline, logic, placement, clock tree (but
  for the new buffer and lane 0's gate clock net) and the supply layers V7 to
  M9 kept; 1 cell added, none removed, moved or resized, 153 nets routed
  again.
* goals: the eleven, among them setup and hold slack ≥ 0, cells added at most
  1 and nets routed again at most 160.
* clocks: port register skew 32.1 ps on ``core_clk`` and 40.6 ps on
  ``axi_clk`` at SS; clock pin slew 30.2 ps at TT.
* drc: no marker in the 279 windows of 1,392 that the deck ran on.
* electrical, parasitics, routing, lvs, equiv, gatesim, crossings, ir
  (1.05%, 7.32 mV), power (235.1 mW): pass.
* bench: latency 8 cycles, one operation a cycle; coverage 100% of lines,
  98.8% of branches; mutants 93.3% of all (28 of 30) and 85.0% of control
  mutants (17 of 20; 96, 97 and 104 set aside by the command's rule and
  others drawn). Survivors: datapath 11 and 24, control 102, 103 and 110,
  the same as in run release-1.

Own checks
----------

* four-state: the three checks pass.
* Tile, on its final database: fanout (worst 61, limit 64), Vt share (SLVT
  8.2%), chains (10, 2,671 flops) and scan shift pass.
* Top, on ECO 1's database: SLVT 4.6% of 30,871 cells (limit 35%); chains
  (4,188 flops); scan shift over 20 chains: pass.
* ``scripts/clock_latency.tcl``, flat on sign-off's netlists and SS
  extraction of both levels: insertion 539.3 ps (limit 595), skew 77.8 ps
  over 41,582 registers (limit 100): pass.
* ``scripts/flat_timing.tcl``, the same netlists and extraction, all four
  jobs pass::

    PASS flat_timing setup func SS worst slack 0.3 ps, total 0.0 ps, 0 endpoints failing, 14 tiles, parasitics read (op_valid to lane[1].u_operand_gate.u_icg/ENA)
    PASS flat_timing hold func FF worst slack 3.7 ps, total 0.0 ps, 0 endpoints failing, 14 tiles, parasitics read (lane[10].s0_operand_a[22]$_DFF_P_/QN to lane[9].s0_operand_c[7]$_DFF_P_/SI)
    PASS flat_timing setup shift SS worst slack 1664.8 ps, total 0.0 ps, 0 endpoints failing, 14 tiles, parasitics read (axi_rst_n to s_axi_bvalid)
    PASS flat_timing hold shift FF worst slack 3.7 ps, total 0.0 ps, 0 endpoints failing, 14 tiles, parasitics read (lane[10].s0_operand_a[22]$_DFF_P_/QN to lane[9].s0_operand_c[7]$_DFF_P_/SI)

  Lane 0's stage 0 gate enable, −8.7 ps in release 1.0, has +5.4 ps; lane 1's
  has +0.3 ps (+0.5 ps in release 1.0). runs/eco-1.rst gives both paths and
  why sign-off reads lane 1's enable about 20 ps better.

What stays listed
-----------------

* Mutants that survive in the sign-off samples: the top's datapath mutants 11
  and 24 and control mutants 102, 103 and 110 (one tile's ``s1_valid`` stuck
  at 1), which the specification ("Pipeline") and runs/release-1.rst give as
  not visible at the block's ports. The tile's sample caught 30 of 30 and 20
  of 20 (100% and 100%; 90% of control mutants in run release-1).
* Lane 1's stage 0 gate enable passes the flat check by 0.3 ps.

Release
-------

Release 1.1 is commit 3a136bf: this run gave SIGNOFF PASS on ``vfma_tile``,
``vfma_top`` (release 1.0's database) and ``vfma_top_eco1`` (ECO 1), and every
own check passed on the ECO's database, so the design is signed off. The
hand-off views of this run are in runs/release-1.1-views.rst.
