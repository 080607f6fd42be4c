# Sancerre-VFMA

Sancerre-VFMA is the vector floating-point fused multiply-add block of the
mainframe core. Every 943 ps `core_clk` cycle it takes three vectors of 14
lanes × 64 bits and returns A×B+C with one rounding, eight cycles later, as
binary64, paired binary32 or four-way BF16 elements per lane, with subnormals
in full and five flags per element. Fourteen lane tiles (`vfma_tile`,
hardened once) stand under a control top (`vfma_top`) that holds the port
registers, decode, the control pipeline, flag collection and an AXI4-Lite
register bank, as a hard macro in ASAP7.

![The routed top: fourteen lane tiles in two rows, stage 0 registers in the north band, stage 7 in the south band, the control logic in the west region (run top-2)](runs/top-2-route.png)

**The design is not signed off.** Both levels are routed to GDS. The lane
tile passes the full `signoff run` in both modes at SS, TT and FF (run tile-2,
SIGNOFF PASS). The top's first full run (run top-2) misses setup on the
operation inputs that enable the stage 0 clock gates (−138 ps at SS), hold on
a few scan inputs (−16 ps), the slew limit on 238 pins, and more, and its
drc deck has not yet run to the end; every miss stands in signoff/pending
with its figure. The RTL is frozen at commit 0e046f1.

## Targets and measured results

Figures of the top come from run top-2 (flow scripts of commit f34e752, RTL
0e046f1); those of the tile from run tile-2 (RTL b13a936, the same tile RTL as
0e046f1) and its full sign-off run with the configuration of commit 1c74048.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, tile, extracted at SS | 943 ps, setup slack ≥ 0 | +2.2 ps | tile-2 sign-off, 1c74048 |
| Hold, tile, extracted at FF | ≥ 0 | +6.5 ps | tile-2 sign-off, 1c74048 |
| Core clock, top, extracted at SS | 943 ps, setup slack ≥ 0 | −138 ps, 12 endpoints (stage 0 clock gate enables and decode's lane enables) | top-2 sign-off, f34e752 |
| Hold, top, extracted | ≥ 0 | −16 ps at SS, −11 ps at FF, 2 to 8 scan input endpoints | top-2 sign-off, f34e752 |
| Latency | 8 cycles | 8 | sign-off bench, top, 0e046f1 |
| Throughput | 1 operation per cycle | 1.000 | sign-off bench, top, 0e046f1 |
| Lane count | 12 to 16, nearest 460,000 placed cells | 14 (452,186 estimated) | runs/lanes.rst |
| Outline | about 2.5:1 | 577.962 × 235.980 um, 2.45:1 | top-1, top-2 |
| Tile utilization | 58% at floorplan | 58.1% (60% final) | tile-1, tile-2 |
| Channels between tiles | at most 12 um | 10.800 to 11.232 um | top-1 |
| Clock insertion | at most 595 ps, flat | 599.9 ps at decode's lane enables (tile flops 515.8 to 583.8 ps) | top-2 flat, f34e752 |
| Clock skew | at most 100 ps, flat | 119.7 ps over 41,582 registers (core_clk alone 104 ps) | top-2 flat, f34e752 |
| SLVT share | at most 35% | tile 8.2%, top 6.3% | tile-2, top-2 |
| Register fanout in a tile | at most 64 | worst 61 | scripts/check_fanout.tcl on the routed tile |
| Scan chains | none over 300, none leaving its tile | tile 10 × 267/268, top 20, longest 214; scan shift passes on all 30 | tile-2, top-2 |
| Static IR drop | 3% per rail (1% tile, 2% top) | tile 0.36% (2.5 mV), fed only at the top's M7 crossings; top 1.12% (7.9 mV) | sign-off ir, tile-2 and top-2 |
| Mutants caught | 85% and 70% | tile 100% and 90%, top 93.3% and 80.0% | sign-off mutants, tile-2 and top-2 |
| Coverage | 90% of lines and branches | tile 100% and 98.7%, top 100% and 98.8% | sign-off coverage, tile-2 and top-2 |

## Status

| Item | State |
|---|---|
| Specification, interface, review table | written (doc/), every review row with its covering test or run |
| Reference model and vectors | written, self-test passes |
| RTL, both levels | complete, bit-exact on every vector file; frozen at 0e046f1 |
| Testbenches | top 12 runs and tile 7 runs pass under sign-off's bench check, on RTL and on the routed netlists |
| Tile | routed, filled GDS, LEF and SS/TT/FF Liberty; full sign-off passes (SIGNOFF PASS) |
| Top | routed and filled GDS with no router violation; full sign-off run with the misses in signoff/pending, drc not finished |
| Own checks | fanout, Vt share, chains, scan shift (both levels), four-state, flat timing and flat insertion run; their misses are in signoff/pending |

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off (only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the
ASAP7 platform in `$FLOW_HOME`, Yosys with slang, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout and Python 3.

## Use

`make -j4 test` is the test command. It runs the model's self-test, the own
checks on their bad inputs, sign-off's lock, design, bench, coverage and
mutant checks on both levels, the tile flow through global placement, `signoff run --early`
on both levels and the floorplan and scan check. CI runs it from `.ci/run`;
on a fresh clone of commit 23750ef with an empty HOME it passed in 30
minutes, most of it the top's mutants, with coverage beside them.

`make signoff` rebuilds both levels from a clean checkout and runs the full
sign-off and the own checks. `make vectors` regenerates the test vectors from
the model. The four-state simulation (`scripts/four_state.sh`) takes about 40
minutes to elaborate the top in Icarus, so it runs in `make selftest-full`
and not in CI.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, design review, integration notes |
| model/ | reference model and vector generator |
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbenches and the clock gate model for own simulations |
| tests/cases/ | generated vectors and the own checks' bad inputs |
| constraints/ | SDC by level, modes `func` and `shift` |
| flow/ | ORFS configuration and hooks per level |
| designs/, signoff/ | design files, sign-off configurations, open items |
| scripts/ | own checks |
| runs/ | run table and records |
