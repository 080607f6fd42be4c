# Sancerre-VFMA

Sancerre-VFMA is the vector floating-point fused multiply-add block of the
mainframe core. Every 943 ps `core_clk` cycle it takes three vectors of 14
lanes × 64 bits and returns A×B+C with one rounding, eight cycles later, as
binary64, paired binary32 or four-way BF16 elements per lane. Fourteen lane
tiles (`vfma_tile`, hardened once) stand under a control top (`vfma_top`) with
the port registers, decode, the control pipeline, flag collection and an
AXI4-Lite register bank, as a hard macro in ASAP7.

![Placed block: fourteen lane tiles in two rows, the stage 0 registers in the north band and stage 7 in the south band](runs/top-1-place.png)

**The design is not signed off.** Both levels are placed on the designed
floorplan. Routing, GDS and a full sign-off run of either level are still to
come. The table below gives each figure with the run and commit that made it.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, tile placed | 943 ps, slack ≥ 0 | see runs/index.rst | |
| Latency | 8 cycles | 8 | sign-off bench, top, b13a936 |
| Throughput | 1 operation per cycle | 1.000 | sign-off bench, top, b13a936 |
| Lane count | 12 to 16, nearest 460,000 placed cells | 14 (452,186 estimated) | runs/lanes.rst |
| Tile utilization | 58% at floorplan | 58.1% | tile-1, 275aa8f |
| Tile clock insertion share | 220 ps | 275 to 350 ps (trial tree) | tile-1, 275aa8f |
| SLVT share | at most 35% | 7.5% (tile) | tile-1, 275aa8f |
| Mutants caught | 85% and 70% | 100% and 90% (tile) | sign-off mutants, tile, b13a936 |
| Coverage | 90% lines and branches | passed (tile and top) | sign-off coverage, b13a936 |

## Status

| Item | State |
|---|---|
| Specification, interface, review table | written (doc/) |
| Reference model and vectors | written, self-test passes |
| RTL, both levels | complete, bit-exact on every vector file |
| Testbenches | top 12 runs and tile 7 runs pass under `signoff run --only bench` |
| Tile flow | through placement and a trial clock tree |
| Top flow | through placement on a tile abstract |
| Routing, GDS, full sign-off | not run |

Open items are listed in signoff/pending.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Yosys with slang, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout and Python 3.

## Use

`make test` is the test command. It runs the model's self-test, the own
checks on their bad inputs, sign-off's lock, design, bench and mutant checks
on both levels, the tile flow through global placement, `signoff run --early`
on both levels and the floorplan and scan check. CI runs it from `.ci/run`.

`make signoff` rebuilds both levels from a clean checkout and runs the full
sign-off and the own checks. `make vectors` regenerates the test vectors from
the model.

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
| designs/, signoff/ | design files and sign-off configurations |
| scripts/ | own checks |
| runs/ | run table and records |
