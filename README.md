# Sancerre-VFMA

Sancerre-VFMA is the vector floating-point fused multiply-add block of the
mainframe core. Every 943 ps `core_clk` cycle it takes three vectors of 14
lanes × 64 bits and returns A×B+C with one rounding, eight cycles later, as
binary64, paired binary32 or four-way BF16 elements per lane, with subnormals
in full and five flags per element. Fourteen lane tiles (`vfma_tile`,
hardened once) stand under a control top (`vfma_top`) that holds the port
registers, decode, the control pipeline, flag collection and an AXI4-Lite
register bank, as a hard macro in ASAP7.

![The routed top of release 1.1 (run release-1.1, ECO 1's database; flow/scripts/picture.tcl at 0.5 um a pixel): fourteen lane tiles in two rows, stage 0 registers in the north band, stage 7 in the south band, the AXI logic in the west region](runs/eco-1-route.png)

**Signed off, release 1.1.** One `make signoff` from a clean checkout of
commit 3a136bf (run release-1.1) built release 1.0 and its timing ECO and gave
SIGNOFF PASS on `vfma_tile`, on `vfma_top` (release 1.0's database) and on the
ECO's own configuration `vfma_top_eco1`, and every one of the project's own
checks passed on the ECO's database, flat setup and hold across both levels
among them. ECO 1 (runs/eco-1.rst) adds one clock buffer after the clock pad of
lane 0's stage 0 operand gate, on filler sites with nothing moved, and closes
the one own check that release 1.0 missed (flat setup, −8.7 ps at that gate's
enable, now +5.4 ps there and +0.3 ps at worst, at lane 1's). Both levels are
routed to GDS, and sign-off's drc passes on both. The flow's route stage and
its ECO round end with no router marker; ECO 1's router ends with 45 markers on
M1 and M2 beside clock cells, where the clock tree's own rule asks for double
spacing, and the kit's deck finds nothing at any of the 45 places
(runs/f1-router-markers.rst). The RTL is frozen at commit
0e046f1, and release 1.0's constraints and flow are unchanged, so the build
still makes release 1.0's database exactly. The top testbench is now the
locked one that holds the write response to the `axi_clk` edge after the one
that accepts the second of AW and W, and the static crossing entry from the
tiles' flags names only the four divide-by-zero bits of each lane; on release
1.1 rebuilt from commit 5e0ce41, sign-off's bench, coverage, mutants, gatesim
and crossings passed with them on `vfma_top_eco1` (ECO 1's database) and on
`vfma_top` (the 16 live flag bits of each lane are core_clk paths, the four
divide-by-zero bits the only crossings; runs/release-1.1-checks.rst).

**Compact outline (release 2.0): not signed off.** The same design in a
smaller outline, derived in the specification (Floorplan, Compact outline):
tiles of 66.528 × 92.880 um (6,179.1 um², 65% at the floorplan) and a die of
545.130 × 218.700 um (119,220 um², 2.49:1) with 7.776 um channels. The compact
tile is signed off (SIGNOFF PASS on `vfma_tile_compact` in the `make
signoff-compact` of commit f6e0f7a, own checks passing). The compact top is
routed to GDS with no router marker (run compact-top-2), but its setup has
missed in three different attempts (best sign-off figure −39.3 ps, run
compact-top-2; run compact-top-3, the committed flow, reached −19.5 ps on lane
0's stage 0 gate enable at its repair stage and was not signed off), and no
clean `make signoff-compact` has run to its end, so release 2.0 is not made;
the state of its sign-off is in the Status table and signoff/pending.

## Releases

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | 03c903f | release-1 | both levels signed off (SIGNOFF PASS); one own check missed, flat setup −8.7 ps at lane 0's stage 0 gate enable |
| 1.1 | 3a136bf | release-1.1 | ECO 1 on release 1.0's routed top, with its own sign-off configuration and `[frozen]` table: SIGNOFF PASS at every level and on the ECO, every own check passing |
| 2.0 (compact outline) | not made | none | the compact outline's settings and configurations are in (flow/tile_compact, flow/top_compact, `vfma_*_compact`); the compact tile signed off; the compact top routed, its sign-off not passed (runs compact-tile-1, compact-top-2) |

The repository carries no tag; this table names each release's commit.

## Targets and measured results

Release 1.1's figures come from run release-1.1, `make signoff` on a clean
checkout of commit 3a136bf (RTL 0e046f1; release 1.0's flow, the tile at
eight threads and the top at twelve; ECO 1 at eight), with sign-off's
extraction. The top's figures are those of the ECO's sign-off
(`vfma_top_eco1`) and of the own checks on the ECO's database. Release 1.0's
figures, from run release-1, are in runs/release-1.rst; runs release-1.1,
release-1, top-8 and tile-3 give the same tile, and the same top but for the
ECO.

The compact column's tile figures come from the tile sign-off and own checks
of a clean `make signoff-compact` of commit f6e0f7a (SIGNOFF PASS on
`vfma_tile_compact`; that run was stopped afterwards at the top's clock tree,
and its tile equals run compact-tile-1's). Its top figures come from the first
post-route repair round of run compact-top-2 (the flow of commit 5460d31),
whose sign-off ran 26 of its checks before it was stopped for the next round:
electrical and slack failed, the other 24 passed. The compact top's flow has
changed since (commit 3e10e2f, run compact-top-3), and no sign-off has run on
it.

| Target | Specification | Release 1.1 (measured, run and commit) | Compact outline (best measured, run and commit) |
|---|---|---|---|
| Core clock, tile, extracted at SS | 943 ps, setup slack ≥ 0 | +6.1 ps (release-1.1 tile sign-off, 3a136bf (first in tile-3)) | +10.9 ps (tile sign-off of `make signoff-compact`, f6e0f7a) |
| Hold, tile, extracted at FF | ≥ 0 | +4.6 ps (release-1.1 tile sign-off, 3a136bf (first in tile-3)) | +6.2 ps (same run) |
| Core clock, top, extracted at SS | 943 ps, setup slack ≥ 0 | +4.6 ps, both modes, every corner (−50.0 ps in top-3) (release-1.1 ECO sign-off slack check, 3a136bf) | −39.3 ps, 5 endpoints (decode's format trunk into lanes 1 and 13), first repair round of compact-top-2, 5460d31; listed in signoff/pending |
| Hold, top, extracted | ≥ 0 | +3.7 ps at FF, +11.6 ps at TT, +21.0 ps at SS, both modes (−20.8 ps in top-3, −9.45 ps in top-7) (release-1.1 ECO sign-off slack check, 3a136bf) | −3.8 ps at FF, 1 endpoint (a register bank scan input), same run; listed |
| Latency | 8 cycles | 8 (release-1.1 ECO sign-off bench, 3a136bf) | 8 (sign-off bench on the compact top's netlist, compact-top-2) |
| Throughput | 1 operation per cycle | 1.000 (release-1.1 ECO sign-off bench, 3a136bf) | 1.000 (same) |
| Lane count | 12 to 16, nearest 460,000 placed cells | 14 (452,186 estimated) (runs/lanes.rst) | 14, as released |
| Outline | about 2.5:1; die at most 7,000 um² (tile) and 137,000 um² (top) | 577.962 × 235.980 um (136,387 um²), 2.45:1; tile 6,929.3 um² (release-1.1 sign-off goals checks, 3a136bf (outline since top-1 to top-4)) | 545.130 × 218.700 um (119,220 um²), 2.49:1; tile 66.528 × 92.880 um (6,179.1 um²); goals 122,000 and 6,200 um² (tile goals check passes; top's not reached in a finished run) |
| Tile utilization | 58% at floorplan | 58.1% (59.8% final) (tile-1; final from tile-3, whose netlist and GDS release-1 and release-1.1 repeated) | 64.8% at floorplan, the compact outline's own 65% (66.9% final), compact-tile-1 |
| Channels between tiles | at most 12 um | 10.800 to 11.232 um (top-1) | 7.776 um between columns, 10.800 um middle, compact-top-2 |
| Clock insertion | at most 595 ps, flat | 539.3 ps (release-1.1, flat on sign-off's extraction, 3a136bf) | 516.8 ps (own checks on the first repair round of compact-top-2, with the flow's extraction of the top and sign-off's of the tile) |
| Clock skew | at most 100 ps, flat | 77.8 ps over 41,582 registers (133.4 ps in top-3) (release-1.1, flat on sign-off's extraction, 3a136bf) | 78.8 ps over 41,582 registers (same) |
| Clock skew at the port registers | at most 47.15 ps | 32.1 ps on core_clk, 40.6 ps on axi_clk (limit 94.3) at SS (33.1 ps on core_clk in release 1.0, 86.0 ps in top-3) (release-1.1 ECO sign-off clocks check, 3a136bf) | passes (clocks check, compact-top-2 first round) |
| Clock pin slew | at most 60 ps at TT | 30.2 ps at worst (312 ps on 100 pins in top-3) (release-1.1 ECO sign-off clocks check, 3a136bf) | passes (same) |
| Data slew | at most 320 ps | passes (389.5 ps on 135 pins in top-3) (release-1.1 ECO sign-off electrical check, 3a136bf) | 24 pins over at SS, up to 568 ps, and 3 tile inputs at FF up to 91.7 ps against 80 (same); listed |
| Flat setup and hold across the levels | slack ≥ 0 | setup +0.3 ps at SS (lane 1's stage 0 gate enable; lane 0's, −8.7 ps in release 1.0, +5.4 ps); hold +3.7 ps at FF, both modes (−97.8 ps and 416 endpoints in top-3) (release-1.1, flat on sign-off's extraction of the ECO's database, 3a136bf) | setup −11.7 ps at SS on 20 endpoints (decode's s0_format into lane 13, core_rst_n into the result stage), hold −3.8 ps at FF on 1 (own checks on the first repair round of compact-top-2, with the flow's extraction of the top and sign-off's of the tile); listed |
| SLVT share | at most 35% | tile 8.2%, top 4.6% (4.5% in release 1.0) (release-1.1 own checks, 3a136bf) | tile 8.4% (f6e0f7a), top 4.3% (same as above) |
| Register fanout in a tile | at most 64 | worst 61 (scripts/check_fanout.tcl on the routed tile, release-1.1, 3a136bf) | worst 61 (f6e0f7a tile own checks) |
| Per-stage routed setup slack, tile, at SS | by pipeline cycle | cycles 1 to 7: +9.9, +6.1, +105.6, +17.1, +18.9, +42.2, +393.8 ps; clock gate enables +103.8 ps; no failing endpoint; hold at FF at least +4.6 ps (make stage-slack, runs/tile-3-stage-slack.rst, tile-3 (the tile of release-1.1 has the same netlist and figures)) | cycles 1 to 7: +10.9, +12.3, +127.2, +15.4, +24.4, +44.2, +389.8 ps; clock gate enables +123.1 ps; no failing endpoint; hold at FF at least +6.2 ps (make OUTLINE=compact stage-slack, runs/compact-tile-1-stage-slack.rst, compact-tile-1) |
| High-fanout registers cloned | by region | copies fixed in the RTL (13 format copies at stages 1 and 3, up to 4 per Booth digit, 6 region shifts); the flow clones none; most loads 61, worst copy slack +37.2 ps placed, +6.1 ps routed (flow/tile/clone_report.tcl, runs/tile-cloning.rst, tile-3) | the same RTL copies; the flow clones none |
| Scan chains | none over 300, none leaving its tile | tile 10 × 267/268, top 20, longest 214; scan shift passes on all 30 (release-1.1 own checks, 3a136bf) | tile 10, longest 268, scan shift passes on all 10 (f6e0f7a); top 20 chains, all 4,188 flops on a chain, scan shift passes on all 20 (compact-top-2) |
| Static IR drop | 3% per rail (1% tile, 2% top) | tile 0.35% (2.4 mV), fed only at the top's M7 crossings; top 1.05% (7.3 mV), fed at a modelled bump array (release-1.1 sign-off ir, 3a136bf) | tile 0.59% (4.1 mV); top passes its 2% (ir check, compact-top-2 first round) |
| Mutants caught | 85% and 70% | tile 100% and 100% (90% in release 1.0, before the core_reset test), top 93.3% and 80.0% (sign-off mutants on `vfma_top_eco1` with the locked testbench, release-1.1-checks, 5e0ce41; 85.0% in release-1.1, where mutant 97 was set aside, and now survives) | tile 100% and 100% (f6e0f7a); top 93.3% and 80.0% (sign-off mutants on `vfma_top_compact`, release-1.1-checks, 9174a4c) |
| Coverage | 90% of lines and branches | tile 100% and 98.7%, top 100% and 98.8% (release-1.1 sign-off coverage, 3a136bf) | tile 100% and 98.7%; top passes (coverage check, compact-top-2 first round) |

Mutant scores are those of the named run's samples. The command sets some
mutants aside by rule and draws others, so the share can move between runs of
the same commit while the survivors stay: a clean `make signoff` of commit
f86adb5 on another machine gave the top's control mutants 90% (18 of 20)
where run release-1 gave 85%, with mutants 102 and 110 surviving in both.

## Status

| Item | State |
|---|---|
| Specification, interface, review table | written (doc/), every review row with its covering test or run |
| Reference model and vectors | written, self-test passes |
| RTL, both levels | complete, bit-exact on every vector file; frozen at 0e046f1 |
| Testbenches | top 12 runs and tile 8 runs pass under sign-off's bench check, on RTL and on the routed netlists; the tile's core_reset test pulses the reset in mid-traffic |
| Tile | routed, filled GDS, LEF and SS/TT/FF Liberty, with a setup ECO stage; full sign-off passes (SIGNOFF PASS, runs tile-3, release-1 and release-1.1) |
| Top | routed and filled GDS with no kit rule broken (ECO 1's router leaves 45 markers of the clock tree's own spacing rule, runs/f1-router-markers.rst), through the flow's one-round ECO stage (release 1.0; SIGNOFF PASS, runs top-8, release-1 and release-1.1) and ECO 1 on it (`make eco1`; SIGNOFF PASS on `vfma_top_eco1` with its `[frozen]` table and goals, run release-1.1) |
| Hand-off | tile slack by pipeline cycle and register copy record (tile-3); views (`make views`) from ECO 1's database, run release-1.1 (runs/release-1.1-views.rst); integration notes on their figures |
| Own checks | fanout, Vt share, chains, scan shift (both levels), four-state, flat timing and flat insertion all ran in run release-1.1 on the ECO's database, and all pass |
| Compact outline: specification and review | the compact outline derived in the specification (Floorplan, Compact outline) from release 1.1's counts (runs/release-1.1-counts.rst); review rows D1 to D4 and V1 to V5 with their covering runs |
| Compact tile | routed with no violation at 65%, GRT usage 48.1% on M2 and 58.0% on M3; SIGNOFF PASS on `vfma_tile_compact` and every own check passing in the `make signoff-compact` of f6e0f7a; slack by pipeline cycle (compact-tile-1) |
| Compact top | routed and filled GDS with no router marker after its post-route repair (compact-top-2); not signed off: that database's sign-off failed electrical and slack (signoff/pending), and two further repair rounds on it read worse (−72.4 and −66.4 ps), since the repair strings weak buffers onto the designed broadcast trunks. Since commit 3e10e2f the compact top routes without resistance-aware layer assignment and repairs at global routing, where the router had stopped with GRT-0183 (run compact-top-3): global routing then read +2.6 ps with no slew, capacitance or hold violator, the final report −17.0 ps, and the repair stage −19.5 ps on lane 0's stage 0 gate enable; that run's repair round was not routed to its end and has no sign-off. On compact-top-2's first round, of the own checks, flat insertion and skew, Vt share, chains and scan shift pass on it and flat timing fails (setup −11.7 ps, hold −3.8 ps) |
| Release 2.0 | not made: no `make signoff-compact` from a clean checkout has run to its end |

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off (only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the
ASAP7 platform in `$FLOW_HOME`, Yosys with slang, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout and Python 3.

## Use

`make -j4 test` is the test command. It runs the model's self-test, the own
checks on their bad inputs, sign-off's lock, design, bench, coverage and
mutant checks on both levels, the tile flow through global placement, `signoff run --early`
on both levels, the floorplan and scan check, and the compact tile's
floorplan check and early sign-off. CI runs it from `.ci/run`;
on a fresh clone of commit 3e6ca24, in an environment holding only PATH, an
empty HOME and CI=true, it passed (exit 0) in 41 minutes beside two flow runs
(21 minutes on an idle machine for commit 9567cc4, most of it the top's
mutants, with coverage beside them); the commits after it change records and
documents only.

`make signoff` rebuilds both levels from a clean checkout, release 1.0 and
ECO 1 on it, and runs the full sign-off of the tile, of release 1.0's top and
of the ECO (each writing its figures to runs/signoff.csv) and the own checks,
the top's on the ECO's database. Run release-1.1 took 3 hours 57 minutes with
`CORES=14`. The four-state check starts at once and the tile's own checks and
sign-off (at three threads) run beside the top's flow; release 1.0's sign-off
runs beside the ECO stage, and their output is in build/checks/*.out, printed
at the end. Every step runs even when one fails, so that one run shows every
miss; the recipe then ends with status 1, and make exits with status 2 (as in
run release-1, where the flat setup miss was listed). The top's flow ends in one
post-route ECO round (`make top-eco`) on the routed database's extraction,
which is release 1.0's database; `make eco1` runs ECO 1 on it
(eco/eco1.tcl, at eight threads, `ECO_CORES`), and `make eco1-paths` reports
the paths that ECO 1 changed, before and after. `make top-feed` writes the
top's IR feed points at its modelled bump array. `make views` writes the
hand-off views of both levels, the top's from ECO 1's database, into
build/views (after a `make signoff`, `make views -o signoff` makes them
without the build), and `make stage-slack` the tile's routed slack by
pipeline cycle. The flow runs the tile at eight threads (`FLOW_CORES`) and the
top at twelve (`TOP_FLOW_CORES`), since placement and routing repeat exactly
only at the same thread count. `make vectors` regenerates the test vectors
from the model. The four-state simulation (`scripts/four_state.sh`) runs in
`make signoff` and `make selftest-full`, not in CI.

The compact outline (release 2.0) has its own settings (flow/tile_compact,
flow/top_compact), sign-off configurations (`vfma_tile_compact`,
`vfma_top_compact`) and build folders (build/flow/tile_compact,
build/flow/top_compact, build/checks_compact). Every flow and check target
takes it with `OUTLINE=compact`, for example `make OUTLINE=compact tile-gp`.
`make signoff-compact` builds and signs off both compact levels from a clean
checkout, with the own checks on their databases, in the order of `make
signoff`; `make views-compact` writes their hand-off views into
build/views_compact, and `make OUTLINE=compact outer-enables` reports the outer
columns' stage 0 gate enables and their registers' hold before and after the
top's post-route repair. `make signoff` with no variable still builds release
1.1 (runs/release-1.1-unchanged.rst). CI runs the compact tile's floorplan
check and its early sign-off on its placed tile. It leaves out the compact
top's early check, which needs the routed compact tile, and everything past
the compact tile's global placement.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, design review, integration notes |
| model/ | reference model and vector generator |
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbenches and the clock gate model for own simulations |
| tests/cases/ | generated vectors and the own checks' bad inputs |
| constraints/ | SDC by level, modes `func` and `shift` |
| flow/ | ORFS configuration and hooks per level; flow/tile_compact and flow/top_compact hold the compact outline's settings |
| eco/ | ECO 1 on release 1.0's routed top (`make eco1`), its path report and the buffer delay table |
| designs/, signoff/ | design files, sign-off configurations, open items |
| scripts/ | own checks |
| runs/ | run table and records |
