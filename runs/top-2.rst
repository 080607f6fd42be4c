top-2: the top through its clock tree and routing on the routed tile
=====================================================================

This run took the top (RTL of commit 0e046f1, LANES 14, with the tile reset
register) from synthesis to GDS in the base flow, on the views of the routed
tile from run tile-2: its LEF, GDS and the SS, TT and FF Liberty models, each
written in a session with one corner loaded. Placement was as in run top-1
(17,506 own cells then, here 10,417 cells after synthesis). The clock tree took
five attempts, judged at the tree stage on placement estimates.

Clock tree
----------

The trunk runs from the west pin along the middle channel to a root between
the outer taps (260.5 um), with BUFx16f repeaters every 120 um, then a binary
tree over the seven column taps. Each tap drives its two tile clock pins
directly and, behind one buffer each, the registers and clock gates of its
column's north and south halves, on which the tree builder then works.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Tile pins (ps)
     - Top registers (ps)
     - Cause found and fix
   * - 1: one register buffer a tap, tap-side padding
     - 299 to 589
     - 405 to 802
     - The padding loop stepped by more than its window and padded both sides
       of a tap in turn; one tap reached 589 ps. Pads now go only toward a
       fixed target, tile pins to the latest pin and registers to the tile
       flops.
   * - 2 and 3: north and south register buffers, leaf padding
     - 337 to 383
     - 551 to 649
     - The register buffers of two taps were moved over 100 um by the
       legalizer, out of the middle channel, which the bus repeaters fill.
       The trunk cells are now legalized once and fixed before the tree.
       Tile pins were padded in pairs, so a pair's own spread stayed: pins
       are now padded one at a time.
   * - 4: as above
     - 343 to 365
     - 551 to 649
     - Five lanes' stage 0 registers (192 each) sat 90 ps late. Their clock
       gates were where the placer left them, near the enable logic at the
       die centre, up to 300 um from their registers, so the tree from the
       centre column reached them through a long wire. Each gate now moves
       to the centre of its registers before the tree.
   * - 5: gates at their registers (used)
     - 348 to 369
     - 557 to 633 (mean 569), 4 registers over 623
     - The repair that followed stopped at the buffer limit while fixing
       hold on about 3,000 band registers (RSZ-0060). The kit's hold cells
       are freed for that repair and its buffer limit raised.

The tile flops sit about 212 ps behind their pin (198 to 226 ps routed in
run tile-2), so the estimates put every flop of both levels between about 546
and 633 ps at SS. The trunk's estimate uses M5's resistance for every clock
wire, while the trunk runs on double-width M6 and M7 at a third of it. The
flat figures from the routed layout are below.

A sixth attempt split every clock gate of more than 48 registers into clones
of up to 48 (56 clones) and padded early gated groups ahead of their gate,
to bring the operand gates' clock later. The worst enable path improved by
10 ps only (below), the register spread grew to 556 to 656 ps, and hold
repair needed as many buffers, so the flow keeps attempt 5.

Timing after the tree
---------------------

Repair after the tree left 11 endpoints failing at SS on placement estimates,
all on the operation inputs::

    lane[13].u_operand_gate.u_icg/ENA (ICGx1_ASAP7_75t_L) 1205.79 1359.09 -153.30 (VIOLATED)
    lane[11].u_operand_gate.u_icg/ENA (ICGx1_ASAP7_75t_L) 1183.84 1336.80 -152.95 (VIOLATED)
    u_decode.s0_lane_enable[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1382.13 1443.24  -61.10 (VIOLATED)

Each stage 0 operand gate is enabled by ``op_valid & op_lane_mask[l]``,
straight from ports in the middle of the north edge with a 519 ps budget. The
gate's own clock comes about 230 ps before the registers it gates (its gated
tree over 192 registers), and its setup is 48 ps, which leaves about 120 ps
for up to 300 um of wire to the east lanes. The AXI reset to the ready
outputs, 216 ps short in run top-1, now meets with +10.5 ps.

Routing
-------

Global routing reached zero overflow (M2 22%, M3 29%, M4 17%, M5 18%, M6 7%,
M7 2% used). On its first pass one tap net, which drives two tile clock pins
directly, overflowed the pins' GCells with its double-width rule, and the
router dropped the rule for that net (GRT-0273). Repair at global routing left
10 endpoints failing at −192.6 ps and added 1,355 hold buffers. Detailed
routing took 82 minutes on eight threads, with violations falling from 6,132
to 743, then to 0.

The flow's final report gives −136.5 ps worst setup and −573.6 ps in all at
SS. The top's own cells came to 27,742 (3,801 um²): 15,282 repair buffers,
most of them for hold on the band registers, 4,188 flops, 1,430 clock
buffers, 4,131 inverters and 1,824 other gates, beside 14,040 tap cells.

Full sign-off
-------------

The full sign-off command ran on this GDS in both modes at SS, TT and FF
(``--record``, eight threads, 39 minutes), with its drc check in a run of its
own beside it. Apart from pending rows that no longer failed, the run gave::

    OPEN  slack        22 of 30 items passed
      setup/func/SS: -0.13831 ns (at least 0), op_lane_mask[13] to lane[13].u_operand_gate.u_icg/ENA; 12 of 11354 endpoints miss
      hold/func/FF: -0.010919 ns (at least 0), scan_in[53] to lane[5].u_tile/scan_in[3]; 8 of 11354 endpoints miss
    OPEN  clocks       11 of 16 items passed
      port_skew/func/SS/core_clk: 0.068934 ns (at most 0.04715), u_decode.s0_lane_enable[0]$_DFF_P_/CLK at 0.5629, mean 0.494
      slew/func/TT: 241.5 ps (at most 60), u_control_pipeline.s6_lane_enable[12]$_DFF_P_/CLK; 113 of 4188 pins over
    OPEN  electrical   6 of 13 items passed
      slew/func/SS: 238 pins over; worst u_result_stage.lane[4].s7_result[50]$_DFF_P_/D 0.4353 ns (at most 0.32)
      port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[141], scan_out[142]
    OPEN  structure    4 of 6 items passed
    OPEN  crossings    2 of 4 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - Value
   * - setup slack, func, at SS, TT and FF
     - −138.3, −39.0 and +13.1 ps
   * - setup slack, shift, at SS
     - +1,718 ps
   * - hold slack at FF, both modes
     - −10.9 ps
   * - power at TT on the workload
     - 235.7 mW, the 14 tiles included
   * - IR drop, VDD and VSS
     - 1.11% and 1.12% (7.9 mV), against the top's 2%
   * - coverage, lines and branches
     - 100%, 98.8%
   * - mutants, all and control
     - 93.3%, 80.0%
   * - cells of both levels
     - 407,851 (sign-off's count of logic cells over both levels)

The structure and crossings findings were of the configuration, not the
design. Twenty AXI outputs are constant and 24 AXI inputs unread, because the
bank answers only OKAY or SLVERR and its registers are word-aligned and at
most 16 bits wide. The crossings between ``core_clk`` and ``axi_clk`` are
between two edge-aligned clocks that the constraints time together, and the
tiles' divide-by-zero flag outputs are tied low. The configuration now lists
both under ``[[allow]]``, ``related_clocks`` and one ``static`` crossing, and a
rerun of those two checks (``--only structure,crossings``) passes both.

Flat timing and clock
---------------------

The own flat scripts read sign-off's netlists and SS extraction of both
levels, with the tile's parasitics on each of its 14 copies::

    INFO clock_latency core_clk tile  37394 registers, late  515.8 to  583.8 ps, early from  449.6 ps
    INFO clock_latency core_clk top    4059 registers, late  495.8 to  599.9 ps, early from  430.7 ps
    INFO clock_latency axi_clk  top     129 registers, late  480.3 to  573.2 ps, early from  426.6 ps
    FAIL clock_latency insertion delay 599.9 ps at u_decode.s0_lane_enable[0]$_DFF_P_/CLK (limit 595 ps)
    FAIL clock_latency skew 119.7 ps over 41582 registers of both levels (limit 100 ps, 173.3 ps with derates)
    FAIL flat_timing setup func SS worst slack -148.9 ps, total -4069.4 ps, 241 endpoints failing, 14 tiles, parasitics read (op_lane_mask[13] to lane[13].u_operand_gate.u_icg/ENA)
    FAIL flat_timing hold func FF worst slack -13.8 ps, total -89.6 ps, 14 endpoints failing, 14 tiles, parasitics read (scan_in[53] to lane[5].u_tile/u_unpack.g_element_register[2].s1_exponent_a_element[4]$_DFF_P_)
    PASS flat_timing setup shift SS worst slack 1718.0 ps, total 0.0 ps, 0 endpoints failing, 14 tiles, parasitics read (axi_rst_n to s_axi_bvalid)
    FAIL flat_timing hold shift FF worst slack -13.8 ps, total -89.6 ps, 14 endpoints failing, 14 tiles, parasitics read (scan_in[53] to lane[5].u_tile/u_unpack.g_element_register[2].s1_exponent_a_element[4]$_DFF_P_/SI)

Every tile flop is under the cap (515.8 to 583.8 ps), and the top's registers
miss it by 4.9 ps at decode's lane enables. Flat hold misses on scan inputs
that reach a tile's first flops through its scan_in pins, as the top alone
showed at the pins, and on three control pipeline registers (up to −9.7 ps)
that the top alone passes; none of the ten worst paths starts inside a tile.
The skew's ends are the register bank's ``axi_clk`` registers (480 ps) and the
same decode registers (600 ps).

What the misses need
--------------------

The operation inputs are the one structural problem. ``op_valid`` and
``op_lane_mask`` arrive 519 ps into the cycle in the middle of the north edge
and must reach every lane's stage 0 clock gate, up to 300 um away, 48 ps
before a gate clock that runs ahead of its registers. Placing the gates at
their registers (attempt 5) and splitting them into clones of 48 registers
with padding ahead of each gate (attempt 6) left 153 and 143 ps to find. The
next attempt routes those enables on M6 and M7 from a repeater chain placed
along the north band and keeps decode's lane enable registers in a region
beside the operation pins. The clock slew misses are leaf nets of the control
pipeline that span up to 160 um under one buffer, and the data slew misses
are the tiles' result outputs driving the long wires to the south band; both
want a repair_design pass after routing, in a scripted ECO on this database,
which also takes the 11 to 16 ps hold misses on the scan inputs.

Not run
-------

Sign-off's drc check on the top GDS, run on its own with four threads, had
checked 76 of its 279 windows after 41 minutes and was stopped to free the
machine for the CI check, so the top has no drc result yet. At that rate the
whole deck takes about two and a half hours. The hand-off views of the top
(its LEF and Liberty) were not written, and no ECO was run on the routed
database.
