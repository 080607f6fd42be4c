function-1: bench, coverage and mutants on the RTL
==================================================

Sign-off's function checks ran on the RTL of commit b13a936 (LANES 14, ten
tile chains, the anticipators and shared incrementer restored), with
``signoff run --only lock,design,bench,coverage,mutants`` at each level.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Lines, branches
     - Mutants (all, control)
     - Time
   * - ``vfma_tile``
     - 7 of 7 runs pass
     - passed (3 of 3 items)
     - 100%, 90%
     - bench 193 s, coverage 222 s, mutants 410 s
   * - ``vfma_top``
     - 12 of 12 runs pass, ops_per_cycle 1, latency_cycles 8
     - 100%, 98.8%
     - 93.3%, 80.0%
     - bench 459 s, coverage 624 s, mutants 2,418 s

The survivors at the top were these (mutants.csv of the run):

* 11: a node of the trailing-zero count in lane 12's normalizer sticky, stuck
  at 1.
* 24: the level 6 (64-place) keep bit of bit 21 in lane 5's aligner, stuck at
  0.
* 97, 102, 103, 110: the reset of ``s2_valid`` and ``s1_valid`` stuck at 1 in
  one tile's control.

The control survivors change only when a stage's clock gate opens. A stage
clocked while idle loads values that the next stage's closed gate never
takes, and the top masks the lane at stage 7 from its own control pipeline,
so no port can show them. We found no test that can catch them, and they
stay listed as weaknesses rather than being designed away.

The two datapath survivors sit in one lane each, which sees one sixteenth of
the vectors. The directed vectors then gained a rotated class: sixteen lane
cases with the addend from one place below the product to past the window,
each shown in every lane over sixteen operations, in every format and in
four rounding and negation variants (192 operations). The tile bench passes
on it. The next mutant run (the CI run of commit 3c73549, 1,865 s at eight
cores) drew the same mutants and both still survived. For mutant 24 we see
why: in binary64 the addend starts at bit 110 of the window, so shifts below
64 places never bring data down to bit 21 before the 64-place level, and in
the narrow formats region 0's window is only 28 bits wide. No input seems to
reach that bit at that level, which makes the mutant equivalent, but the
sign-off proof did not finish and we have not proved it ourselves, so it
stays listed. Mutant 11 (a node of element 0's trailing-zero count in lane
12) has not been analysed.

Not run: gate-level simulation, which needs the final netlists.
