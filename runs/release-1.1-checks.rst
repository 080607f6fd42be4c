release-1.1-checks: the locked top testbench and the narrowed flag crossing on release 1.1
=========================================================================================

Two checks of release 1.1 were weaker than their rules, and this run tried
them again on release 1.1's databases, rebuilt from the committed files:

* The top testbench (tb/vfma_top_tb.sv, locked) held the register bank's
  write response to no single edge: it reported an error only once AW and W
  had been held for more than two ``axi_clk`` edges with BVALID low, and
  applied the write at whatever edge BVALID rose. The locked copy, taken in
  unchanged at commit 5e0ce41, requires BVALID and the write at exactly the
  ``axi_clk`` edge after the one that accepts the second of AW and W, and
  reports BVALID at the accepting edge as an error (the interface page,
  Register bank, Transfers).
* The static ``[[crossing]]`` entry from the tiles' flags to stage 7 named the
  buses ``lane[*].u_tile.out_flags`` and ``u_result_stage.lane[*].s7_flags``,
  which sign-off reads as every bit: 20 flag outputs of each of the 14 tiles,
  where the entry's reason holds for four a tile, the divide-by-zero flags
  (bits 3, 8, 13 and 18, the four that the tile's own configuration allows as
  constant outputs). The entry now names those four bits of each lane in
  ``from`` and in ``to`` (stage 7 keeps the tile's bit order), in the released
  top's design settings (read by ``vfma_top`` and ``vfma_top_eco1``) and in
  ``vfma_top_compact``. The other 16 bits of each lane must pass as paths
  inside ``core_clk``.

Neither change touches the RTL, the constraints or the flow.

What was run
------------

``git clone`` of the repository at 5e0ce41 into a new folder, ``build`` a link
to a new, empty folder, then ``make signoff CORES=14`` from 18:55 UTC on
2026-12-23. The tile's flow, views and sign-off ran as in run release-1.1,
and the tile's sign-off gave run release-1's figures digit for digit::

    figures: synth_cells=29730 die_area_um2=6929.3 core_area_um2=6567.3 cell_area_um2=3893.4 wire_length_um=1.5379e+05 power_mw=14.548 period_ns=0.943 setup_slack_ns=0.006131 hold_slack_ns=0.004595 timed_endpoints=13575 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS vfma_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top's flow ran to its routed database beside the compact top's runs
(run compact-top-3), which slowed both. ``make signoff`` was then stopped
before its full sign-offs of the two top configurations, to run only the
checks that the two changes bear on. The top's post-route repair stage was
then stopped twice by the kernel for want of memory, once while a paused
compact route held 16 GB and once beside the CI run and a mutant run, and
``make top-eco top-feed`` and ``make eco1`` ran again in the same folder, the
third time with nothing else loaded during the stage's route. The repair stage printed run top-8's figures
(``FLW-0780``: setup -38.0 ps and hold -15.6 ps before, -8.6 ps and 0.0 ps
after, in sign-off's functional mode).

Results
-------

``signoff run signoff/vfma_top_eco1.toml --only lock,design,bench,coverage,mutants
--out build/signoff/vfma_top_eco1_function -j 6`` (the checks that need only
the sources, run first, beside the rebuild)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 41 s
    PASS  bench        16 of 16 items passed, 599 s
    PASS  coverage     3 of 3 items passed, 936 s
    PASS  mutants      2 of 2 items passed, 2597 s
    figures: bench_ops_per_cycle=1 bench_latency_cycles=8

* bench: all twelve runs of the top testbench pass on the RTL, latency 8
  cycles and one operation a cycle, with the write response held to its edge.
  The same check on ``vfma_top`` (``--only lock,design,bench,coverage,mutants``,
  out folder ``vfma_top_function``) passed its lock, design and bench (16 of
  16 items, 973 s); its coverage and mutants were stopped unfinished to give
  the repair stage's route the memory, and ran again on their own (below).
* coverage: 100% of lines (736 of 736) and 98.8% of branches (251 of 254;
  the three ``else`` branches of rtl/vfma_multiplier.sv lines 31, 41 and 51),
  as in run release-1.1.
* mutants: 93.3% of all (28 of 30; two others proved equivalent, one set
  aside) and 80.0% of control mutants (16 of 20; 96 and 104 set aside by the
  command's rule). Survivors: datapath 11 and 24, control 97, 102, 103 and
  110. Run release-1.1 gave 93.3% and 85.0%, with 96, 97 and 104 set aside and
  the same other survivors; this sample drew mutant 97, and the testbench
  does not catch it either. Mutant 97 sets lane 7's ``s2_valid`` to 1 while
  ``core_rst_n`` is low (rtl/vfma_tile_control.sv, line 35). A tile's valid
  bits only enable its stage clock gates, so the mutant clocks stage 3's
  registers once more after the reset with data that no result takes; like
  102, 103 and 110 (``s1_valid`` stuck at 1) it changes nothing at the block's
  ports. The testbench is locked, so no test was added for it; it is listed
  below.

``signoff run signoff/vfma_top.toml --only gatesim,crossings --out
build/signoff/vfma_top_gs_cx -j 4`` on release 1.0's database of this rebuild
(the repair stage's, which ``vfma_top`` reads)::

    PASS  crossings    5 of 5 items passed, 67 s
            note: listed with a reason, and not verified: static/lane[*].u_tile.out_flags[3]
    PASS  gatesim      24 of 24 items passed, 769 s

gatesim: all twelve runs of the locked testbench pass on the synthesis
netlist and on the routed netlist, from the command's random starts and from
all ones.

crossings/crossings.tsv holds 112 rows: the four divide-by-zero bits of each
of the 14 lanes into the same bits of stage 7, in both modes (14 × 4 × 2),
all taken by the static entry. None of the other 16 flag bits of a lane is a
crossing: each is timed as a path inside ``core_clk`` through the tile's
timing views, as the entry now requires.

``signoff run signoff/vfma_top.toml --only coverage,mutants --out
build/signoff/vfma_top_cov_mut -j 4``::

    PASS  coverage     3 of 3 items passed, 824 s
    PASS  mutants      2 of 2 items passed, 2676 s

The same figures as on ``vfma_top_eco1``: 100% of lines and 98.8% of
branches; mutants 93.3% of all (28 of 30) and 80.0% of control (16 of 20),
with the same survivors (11, 24, 97, 102, 103 and 110).

ECO 1 (``make eco1``) ran again after the repair stage, was stopped with the
session while it routed, and ran again in full in the same folder on
2026-12-24 (04:32 UTC, nothing else loaded), from the repair stage's database
above. It printed run eco-1's lines: the gate before the change
(``FLW-0801``: clock 390.6 ps late at SS, enable 11.7 ps), the same buffer at
the same place (``FLW-0803``: ``eco1_gate_clock_019677``, BUFx4f_ASAP7_75t_SL
at (44.820, 230.580)), one stop with DRT-1231 on lane 8's stage 0 register SE
pin and that net routed again (``FLW-0806``), and 45 router markers, none on
the change's nets or cells (``FLW-0807``).

``signoff run signoff/vfma_top_eco1.toml --only gatesim,crossings --out
build/signoff/vfma_top_eco1_gs_cx -j 8`` on that database::

    PASS  crossings    5 of 5 items passed, 72 s
            note: listed with a reason, and not verified: static/lane[*].u_tile.out_flags[3]
    PASS  gatesim      24 of 24 items passed, 534 s

gatesim: all twelve runs of the locked testbench pass on the synthesis
netlist and on ECO 1's routed netlist, from the command's random starts and
from all ones. crossings/crossings.tsv holds 112 rows, as on ``vfma_top``:
out_flags[3], [8], [13] and [18] of each of the 14 lanes, 28 rows each, into
the same bits of stage 7, in both modes, all taken by the static entry; the
other 16 flag bits of each lane are timed as paths inside ``core_clk``.

``vfma_top_compact``, which carries the same entry, has no signed-off
database: its crossings check ran on the routed compact top of run
compact-top-3 (the copy of the flow's routed database that its post-route
repair stage starts from; that stage did not finish), with
``signoff run signoff/vfma_top_compact.toml --only crossings --out
build/signoff/vfma_top_compact_cx -j 4``::

    PASS  crossings    5 of 5 items passed, 83 s

with the same 112 rows (the four divide-by-zero bits of each lane in both
modes) and no other crossing.

The compact top reads the same RTL and the same locked testbench, so its
checks of them ran too (gatesim on the same routed database), with
``signoff run signoff/vfma_top_compact.toml --only
lock,design,bench,coverage,mutants,gatesim --out
build/signoff/vfma_top_compact_tb -j 12`` (at 91cce96)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 61 s
    PASS  bench        16 of 16 items passed, 610 s
    PASS  gatesim      24 of 24 items passed, 799 s
    PASS  coverage     3 of 3 items passed, 939 s
    FAIL  mutants      2 of 3 items passed, 2268 s
            fail pending/*: nothing fails under the pending row vfma_top_compact:mutants: remove the row

The mutant figures pass: 93.3% of all and 80.0% of control, with the same
survivors as on the released top (11, 24, 97, 102, 103 and 110). The one
failed item is the pending list's row ``vfma_top_compact:mutants`` (the check
had not run to its end on the compact top before), which no longer stands
for a miss; the row is removed. gatesim passes on the compact top's synthesis
netlist and on its routed netlist before the repair stage.

With the row gone, ``signoff run signoff/vfma_top_compact.toml --only mutants
--out build/signoff/vfma_top_compact_mut -j 6`` (at 9174a4c) passes::

    PASS  mutants      2 of 2 items passed, 2664 s

with the same figures and survivors.

What stays listed
-----------------

* Control mutant 97 survives in every top sample (``vfma_top_eco1``,
  ``vfma_top`` and ``vfma_top_compact``), beside 11, 24, 102, 103 and 110 (as
  above).
* Nothing else: every check that the two changes bear on has run again on
  release 1.1's databases and passed.
