tile-2: the tile routed to GDS with its views
=============================================

This run took the tile RTL of commit b13a936 (the anticipators and shared
incrementer restored, ten scan ports) from synthesis to a routed, filled GDS,
its abstract LEF and its Liberty views at SS, TT and FF, each written in a
session with only its own corner loaded. Flops now carry their RTL register
names, so every register is found by stage.

Clock tree (R10)
----------------

The first trial (run tile-1) needed 275 to 350 ps against the tile's 220 ps
share. The tree reports showed four buffer levels under the stage 1 and 2
clock gates (627 and 764 flops) and a weak driver modelled at the pin. The
fixes were the column tap's SLVT buffer modelled at the pin, SLVT clock
buffers, the clock gates sized to ICGx4 before the tree, and leaf clusters of
20 within 30 um with balanced levels, which took one level off the large
gates.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Latency at SS (ps)
     - Skew (ps)
   * - tile-1: LVT buffers, BUFx2 at the pin
     - 275 to 350
     - 75
   * - SLVT buffers, root BUFx12
     - 190 to 247
     - 57
   * - as above with ICGx4 gates
     - 184 to 244
     - 60
   * - all 16 gates in one root cluster
     - 183 to 265
     - 83
   * - leaf clusters of 20 within 30 um, balanced levels (used)
     - 177 to 230
     - 52
   * - routed, extracted, late derate
     - 198 to 226
     - 28

The routed tile is still 6 ps over its 220 ps share. A patch that clones the
multiplier's stage gates so that no gate drives more than about 257 flops is
written but not yet laid out. Whether the flat insertion stays under 595 ps
depends as much on the top's trunk (run top-1), so the item stays open in
signoff/pending.

Scan
----

Ten chains, nine of 267 flops and one of 268 (2,671 flops: the floorplan
step removed three flops with no loads, ``u_control.s3_format[10]`` and two
bits of ``u_normalizer.g_shift[3].s4_shift_region``). Hold repair after the
tree added 676 buffers, mostly on the shift paths.

Routing
-------

Global routing reached zero overflow after two extra iterations (M2 44%, M3
56%, M4 10%, M5 20%, M6 0.3% used). Repair at global routing fixed 60 cycle 5
endpoints at −31 ps by resizing. Detailed routing took 69 minutes, with
violations falling from 6,967 after the first pass to 1,028 and then to 0.

Per-stage slack
---------------

Routed, with the extracted parasitics read once per corner::

    cycle                endpoints  setup/ps   hold/ps  worst setup endpoint
    cycle 1                    773       7.7       9.3  u_multiplier.booth_row[23].hot_binary32.s1_hot
    cycle 2                    843       2.2      10.8  u_aligner.s2_addend_low[91]
    cycle 3                    502     103.4      11.5  u_adder.g_stage3[0].s3_subnormal_position_element[2]
    cycle 4                    320      17.6       8.1  u_normalizer.g_shift[2].s4_shift_region[6]
    cycle 5                    153      21.1      10.5  u_normalizer.s5_significand[29]
    cycle 6                     80      43.9      15.8  u_rounder.s6_result[14]
    cycle 7 (to out_*)          84     394.6      44.2  out_flags[16]
    scan enable               2687      80.9       6.0  u_control.g_stage_gate[2].u_gate.u_icg/SE

Worst setup slack is +2.2 ps at SS and worst hold +6.0 ps at FF. Cycle 3
still has about 100 ps more than the others.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Area (um²)
     - SLVT
   * - synthesis
     - 29,728
     - 3,588
     - 9.9%
   * - placement
     - 29,646
     - 3,784
     - 7.3%
   * - clock tree
     - 30,606
     - 3,888
     -
   * - final
     - 30,667
     - 3,893
     - 8.2%

The core is 66.096 by 99.360 um (die 68.256 by 101.520), 60% used at the end.

Power and IR
------------

Sign-off's power and ir checks ran on this GDS (``--only power,ir``), with the
tile fed only at the 152 points per rail where the top's M7 straps cross its
M6 supply pins::

    figures: power_mw=14.545
    ir_drop_pct 0.36, ir_drop_mv 2.5
    note: static, with ideal supplies: VDD at the 152 points of power.sources; VSS at the 152 points of power.sources

The drop is well inside the tile's 1% share.

Full sign-off
-------------

The full sign-off command then ran on this GDS with the current constraints
and configuration (``signoff run signoff/vfma_tile.toml --record``, four
threads, 25 minutes). The first whole run failed only on pending rows that
no longer failed and on four constant outputs, the divide-by-zero flag of
each element, which a fused multiply-add never raises. With those rows
removed and the outputs listed under ``[[allow]]``, the second run gave::

    PASS  slack        30 of 30 items passed, 309 s
    PASS  clocks       10 of 10 items passed, 899 s
    PASS  drc          3 of 3 items passed, 1343 s
    PASS  mutants      2 of 2 items passed, 1475 s
    SIGNOFF PASS vfma_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - func
     - shift
   * - setup slack at SS
     - +2.2 ps
     - +5,413 ps
   * - hold slack at FF
     - +7.3 ps
     - +6.5 ps
   * - clock latency at SS, skew
     - 200 ps, 26 ps
     -
   * - power at TT on the workload
     - 14.5 mW
     -
   * - IR drop, fed at the M7 crossings
     - 0.36% (2.5 mV)
     -
   * - coverage, lines and branches
     - 100%, 98.7%
     -
   * - mutants, all and control
     - 100%, 90%
     -

The DRC deck ran on 36 of the die's 77 windows (sign-off's own sampling), with
no marker outside the rule classes that stock blocks break too. The kit has no
antenna rules and no LVS deck, so lvs traced the GDS's metal to the cells'
pins without extracting devices. The figures are in runs/signoff.csv.

Not run or not checked
----------------------

The gate-clone patch was not laid out. Worst hold of +6.5 ps is under the
flow's 10 ps margin, and flat timing across both levels can read hold inside a
block a few picoseconds worse than the block alone, so the flat run at the top
decides whether it holds there.
