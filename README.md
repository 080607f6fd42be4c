# Sancerre-VFMA

Sancerre-VFMA is the vector floating-point fused multiply-add block of the
mainframe core. Every 943 ps `core_clk` cycle it takes three vectors of 14
lanes × 64 bits and returns A×B+C with one rounding, eight cycles later, as
binary64, paired binary32 or four-way BF16 elements per lane, with subnormals
in full and five flags per element. Fourteen lane tiles (`vfma_tile`,
hardened once) stand under a control top (`vfma_top`) that holds the port
registers, decode, the control pipeline, flag collection and an AXI4-Lite
register bank, as a hard macro in ASAP7.

![The routed top of runs top-8 and release-1 (the same layout): fourteen lane tiles in two rows, stage 0 registers in the north band, stage 7 in the south band, the AXI logic in the west region](runs/top-8-route.png)

**Not signed off in full.** The `signoff` command gives SIGNOFF PASS at both
levels, `vfma_tile` and `vfma_top`, in run release-1: one `make signoff` from
a clean checkout of commit 03c903f, tagged `v1.0` (release 1.0). One of the
project's own checks still misses, and the project holds its sign-off to
every own check passing: flat setup across the levels misses by 8.7 ps at one
endpoint, lane 0's stage 0 gate enable from `op_valid`, after three attempts
that each changed its cause. It stands in signoff/pending with its cause and
what would be tried next, and release 1.0 goes out from these databases with
that miss listed. Every other own check passes. Both levels are routed to GDS
with no router or drc violation, and the hand-off views are made from them.
The release run made both levels again from the committed files, at the
pinned thread counts, and repeated runs tile-3 and top-8 exactly: the same
netlists, extraction, sign-off figures and layout picture (runs/release-1.rst).
The RTL is frozen at commit 0e046f1.

## Targets and measured results

Every figure below comes from run release-1, `make signoff` on a clean
checkout of commit 03c903f (tag `v1.0`; RTL 0e046f1, flow of commit 519261f,
the tile at eight threads and the top at twelve), with sign-off's extraction.
That run repeated the figures of runs tile-3 and top-8 exactly, so the
earlier run that first gave a figure is named beside it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, tile, extracted at SS | 943 ps, setup slack ≥ 0 | +6.1 ps | release-1 tile sign-off, 03c903f (first in tile-3) |
| Hold, tile, extracted at FF | ≥ 0 | +4.6 ps | release-1 tile sign-off, 03c903f (first in tile-3) |
| Core clock, top, extracted at SS | 943 ps, setup slack ≥ 0 | +4.6 ps, both modes, every corner (−50.0 ps in top-3) | release-1 top sign-off slack check, 03c903f (first in top-8) |
| Hold, top, extracted | ≥ 0 | +3.7 ps at FF, +12.0 ps at TT, +21.5 ps at SS, both modes (−20.8 ps in top-3, −9.45 ps in top-7) | release-1 top sign-off slack check, 03c903f (first in top-8) |
| Latency | 8 cycles | 8 | release-1 top sign-off bench, 03c903f |
| Throughput | 1 operation per cycle | 1.000 | release-1 top sign-off bench, 03c903f |
| Lane count | 12 to 16, nearest 460,000 placed cells | 14 (452,186 estimated) | runs/lanes.rst |
| Outline | about 2.5:1; die at most 7,000 um² (tile) and 137,000 um² (top) | 577.962 × 235.980 um (136,387 um²), 2.45:1; tile 6,929.3 um² | release-1 sign-off goals checks, 03c903f (outline since top-1 to top-4) |
| Tile utilization | 58% at floorplan | 58.1% (59.8% final) | tile-1; final from tile-3, whose netlist and GDS release-1 repeated |
| Channels between tiles | at most 12 um | 10.800 to 11.232 um | top-1 |
| Clock insertion | at most 595 ps, flat | 539.4 ps | release-1, flat on sign-off's extraction, 03c903f |
| Clock skew | at most 100 ps, flat | 78.3 ps over 41,582 registers (133.4 ps in top-3) | release-1, flat on sign-off's extraction, 03c903f |
| Clock skew at the port registers | at most 47.15 ps | 33.1 ps on core_clk, 40.7 ps on axi_clk (limit 94.3) at SS (86.0 ps in top-3) | release-1 top sign-off clocks check, 03c903f |
| Clock pin slew | at most 60 ps at TT | 30.2 ps at worst (312 ps on 100 pins in top-3) | release-1 top sign-off clocks check, 03c903f |
| Data slew | at most 320 ps | passes (389.5 ps on 135 pins in top-3) | release-1 top sign-off electrical check, 03c903f |
| Flat setup and hold across the levels | slack ≥ 0 | setup −8.7 ps on 1 endpoint, lane 0's stage 0 gate enable from op_valid (listed miss); hold at FF +3.7 ps; no path across the tile boundary fails (−97.8 ps and 416 endpoints in top-3) | release-1, flat on sign-off's extraction, 03c903f |
| SLVT share | at most 35% | tile 8.2%, top 4.5% | release-1 own checks, 03c903f |
| Register fanout in a tile | at most 64 | worst 61 | scripts/check_fanout.tcl on the routed tile, release-1, 03c903f |
| Per-stage routed setup slack, tile, at SS | by pipeline cycle | cycles 1 to 7: +9.9, +6.1, +105.6, +17.1, +18.9, +42.2, +393.8 ps; clock gate enables +103.8 ps; no failing endpoint; hold at FF at least +4.6 ps | make stage-slack, runs/tile-3-stage-slack.rst, tile-3 (the tile of release-1 has the same netlist and figures) |
| High-fanout registers cloned | by region | copies fixed in the RTL (13 format copies at stages 1 and 3, up to 4 per Booth digit, 6 region shifts); the flow clones none; most loads 61, worst copy slack +37.2 ps placed, +6.1 ps routed | flow/tile/clone_report.tcl, runs/tile-cloning.rst, tile-3 |
| Scan chains | none over 300, none leaving its tile | tile 10 × 267/268, top 20, longest 214; scan shift passes on all 30 | release-1 own checks, 03c903f |
| Static IR drop | 3% per rail (1% tile, 2% top) | tile 0.35% (2.4 mV), fed only at the top's M7 crossings; top 1.05% (7.3 mV), fed at a modelled bump array | release-1 sign-off ir, 03c903f |
| Mutants caught | 85% and 70% | tile 100% and 90%, top 93.3% and 85.0% | release-1 sign-off mutants, 03c903f |
| Coverage | 90% of lines and branches | tile 100% and 98.7%, top 100% and 98.8% | release-1 sign-off coverage, 03c903f |

## Status

| Item | State |
|---|---|
| Specification, interface, review table | written (doc/), every review row with its covering test or run |
| Reference model and vectors | written, self-test passes |
| RTL, both levels | complete, bit-exact on every vector file; frozen at 0e046f1 |
| Testbenches | top 12 runs and tile 7 runs pass under sign-off's bench check, on RTL and on the routed netlists |
| Tile | routed, filled GDS, LEF and SS/TT/FF Liberty, with a setup ECO stage; full sign-off passes (SIGNOFF PASS, runs tile-3 and release-1) |
| Top | routed and filled GDS with no router or drc violation, through the one-round ECO stage; full sign-off passes (SIGNOFF PASS, runs top-8 and release-1); the ECO stage's earlier second round stopped in the router in run top-7 (DRT-1231) |
| Hand-off | tile slack by pipeline cycle and register copy record (tile-3); views (`make views`) made from run release-1 (runs/release-1-views.rst) and integration notes on their figures; release 1.0 tagged `v1.0` on commit 03c903f, whose `make signoff` from a clean checkout gave these figures (runs/release-1.rst) |
| Own checks | fanout, Vt share, chains, scan shift (both levels), four-state, flat timing and flat insertion all ran in run release-1. All pass except flat setup, which misses at one endpoint (−8.7 ps, a listed miss in signoff/pending) |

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
on a fresh clone of commit bfea0a8, in an environment holding only PATH, an
empty HOME and CI=true, it passed (exit 0) in 22 minutes, most of it the top's
mutants, with coverage beside them.

`make signoff` rebuilds both levels from a clean checkout and runs the full
sign-off of each (writing its figures to runs/signoff.csv) and the own checks;
run release-1 took 2 hours 54 minutes with `CORES=14`. The four-state check
starts at once and the tile's own checks and sign-off (at three threads) run
beside the top's flow; their output is in build/checks/*.out and is printed at
the end. The top's flow ends in one post-route ECO round (`make top-eco`) on
the routed database's extraction, whose database sign-off reads, and `make
top-feed` writes the top's IR feed points at its modelled bump array. `make
views` writes the hand-off views of both levels into build/views (after a
`make signoff`, `make views -o signoff` makes them without the build), and
`make stage-slack` the tile's routed slack by pipeline cycle. The flow runs
the tile at eight threads (`FLOW_CORES`) and the top at twelve
(`TOP_FLOW_CORES`), since placement and routing repeat exactly only at the
same thread count. `make vectors` regenerates the test vectors from the model.
The four-state simulation (`scripts/four_state.sh`) runs in `make signoff` and
`make selftest-full`, not in CI; in run release-1 Icarus built the top in 4
minutes, where earlier runs took up to 40.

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
