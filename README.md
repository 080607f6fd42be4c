# Sancerre-VFMA

Sancerre-VFMA is the vector floating-point fused multiply-add block of the
mainframe core. Every 943 ps `core_clk` cycle it takes three vectors of 14
lanes × 64 bits and returns A×B+C with one rounding, eight cycles later, as
binary64, paired binary32 or four-way BF16 elements per lane, with subnormals
in full and five flags per element. Fourteen lane tiles (`vfma_tile`,
hardened once) stand under a control top (`vfma_top`) that holds the port
registers, decode, the control pipeline, flag collection and an AXI4-Lite
register bank, as a hard macro in ASAP7.

![The placed block: fourteen lane tiles in two rows, stage 0 registers in the north band and stage 7 in the south band (run top-1)](runs/top-1-place.png)

**The design is not signed off.** The tile is routed to GDS with its views
(run tile-2). The top is placed on the tile's abstract (run top-1) and is not
yet routed. No full `signoff run` has been made at either level, and
signoff/pending lists every check still open.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, tile, routed at SS | 943 ps, setup slack ≥ 0 | +2.2 ps | tile-2, b13a936 |
| Hold, tile, routed at FF | ≥ 0 | +6.0 ps | tile-2, b13a936 |
| Core clock, top, placed at SS | 943 ps, setup slack ≥ 0 | −328 ps (core reset, fixed in RTL since), −216 ps (AXI reset to `s_axi_arready`, open) | top-1, 0045438 less the reset register |
| Latency | 8 cycles | 8 | sign-off bench, top, 0045438 |
| Throughput | 1 operation per cycle | 1.000 | sign-off bench, top, 0045438 |
| Lane count | 12 to 16, nearest 460,000 placed cells | 14 (452,186 estimated) | runs/lanes.rst |
| Outline | about 2.5:1 | 577.962 × 235.980 um, 2.45:1 | top-1 |
| Tile utilization | 58% at floorplan | 58.1% (60% final) | tile-1, tile-2 |
| Channels between tiles | at most 12 um | 10.800 to 11.232 um | top-1 |
| Clock insertion | at most 595 ps, flat | not measured flat; tile 198 to 226 ps from its pin (share 220), top trunk 372 to 386 ps to the taps (budget 300) | tile-2, top-1 |
| Clock skew | at most 100 ps, flat | not measured flat; tile 28 ps | tile-2 |
| SLVT share | at most 35% | 8.2% (tile) | tile-2 |
| Register fanout in a tile | at most 64 | worst 61 | scripts/check_fanout.tcl, b13a936 |
| Scan chains | none over 300 | tile 10 × 267/268, top 20, longest 214 | tile-2, top-1 |
| Static IR drop | 3% per rail (1% tile, 2% top) | tile 0.36% (2.5 mV), fed only at the top's M7 crossings; top not run | sign-off power and ir, tile, 3c73549 |
| Mutants caught | 85% and 70% | tile 100% and 90%, top 93.3% and 80.0% | function-1, b13a936 |
| Coverage | 90% of lines and branches | top 100% and 98.8%, tile passed | function-1, b13a936 |

## Status

| Item | State |
|---|---|
| Specification, interface, review table | written (doc/) |
| Reference model and vectors | written, self-test passes |
| RTL, both levels | complete, bit-exact on every vector file; RTL freeze not declared |
| Testbenches | top 12 runs and tile 7 runs pass under sign-off's bench check |
| Tile flow | routed, filled GDS, LEF and SS/TT/FF Liberty |
| Top flow | placed on the tile's abstract; clock tree, routing and GDS to come |
| Full sign-off, either level | not run; the tile's power (14.5 mW on the workload at TT) and IR checks pass |
| Own checks | fanout, Vt share, chains, scan shift and four-state pass; flat timing, flat latency and the top's scan shift wait for routed databases |

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off (only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the
ASAP7 platform in `$FLOW_HOME`, Yosys with slang, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout and Python 3.

## Use

`make -j4 test` is the test command. It runs the model's self-test, the own
checks on their bad inputs, sign-off's lock, design, bench and mutant checks
on both levels, the tile flow through global placement, `signoff run --early`
on both levels and the floorplan and scan check. CI runs it from `.ci/run`
in about 35 minutes, most of it the top's mutants.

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
