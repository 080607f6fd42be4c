Sancerre-VFMA integration notes
===============================

Sancerre-VFMA is delivered to core integration as one hard macro per core,
``vfma_top``, with fourteen lane tiles (``vfma_tile``) inside it. It takes one
vector operation in every 943 ps ``core_clk`` cycle and returns the result
exactly eight ``core_clk`` cycles later, port registers included, with no stall
and no back-pressure. The core's scheduler relies on that latency, and the
register file and bypass network beside the block are balanced to its clock
insertion delay.

The figures below come from run release-1.1, the ``make signoff`` of release
1.1 (commit 3a136bf) from a clean checkout, and the views of that run
(runs/release-1.1-views.rst), made from the database of ECO 1, one clock
buffer added to release 1.0's routed top (runs/eco-1.rst). That run made both
levels again from the committed files and repeated runs top-8 and tile-3
exactly before the ECO (the same netlists, extraction and sign-off figures),
so a figure first given by one of those runs and not moved by the ECO is the
same here. Sign-off's verdict on both levels and on the ECO is in the README
and runs/release-1.1.rst: every level passes, and every own check, flat timing
across both levels among them. Lane 1's stage 0 gate enable (``op_valid``)
has 0.3 ps of flat setup slack, the least of any endpoint, which the core's
timing of the ``op_valid`` port should keep in mind. The views are made again
from every run that the README names, so every figure here must be taken from
the manifest's run.

Outline and pins
----------------

The macro is 577.962 um wide and 235.980 um high, placed in R0 with its long
edges north and south. It routes on M1 to M7 inside and carries its supply mesh
on M8 and M9. Every signal pin is 0.4 um deep on the die edge, on M5 at the
north and south edges and on M4 at the west edge. The pin map
``vfma_top_pins.tsv`` gives every pin's layer and centre.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge, layer
     - Position (um)
   * - Operands
     - ``operand_a``, ``operand_b``, ``operand_c`` [895:0]
     - north, M5
     - above the lane's column, lanes 2j and 2j+1 over column j, x 28.2 to 572.3
   * - Decoded operation and core reset
     - ``op_valid``, ``op_format[1:0]``, ``op_negate_product``,
       ``op_negate_addend``, ``op_round[1:0]``, ``core_rst_n``
     - north, M5
     - x 299.8 to 301.0, in the middle of the centre column's operand pins
   * - Lane mask
     - ``op_lane_mask[13:0]``
     - north, M5
     - bits 2j and 2j+1 in the middle of column j's operand pins, x 61.7 to 538.8
   * - Results
     - ``res_data[895:0]``, ``res_flags[279:0]``
     - south, M5
     - below the lane's column, x 28.3 to 559.3
   * - Result valid
     - ``res_valid``
     - south, M5
     - x 260.5
   * - Tile scan chains
     - ``scan_in[139:0]``, ``scan_out[139:0]``
     - south, M5
     - below the lane's column, after its results, x 82.6 to 572.2
   * - Top scan chains and enable
     - ``scan_en``, ``scan_in[159:140]``, ``scan_out[159:140]``
     - south, M5
     - x 2.3 to 25.4, below the west region
   * - Clocks and AXI reset
     - ``core_clk``, ``axi_clk``, ``axi_rst_n``
     - west, M4
     - y 117.708, 115.212 and 113.244
   * - AXI4-Lite write
     - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``
     - west, M4
     - y 123.7 to 230.0
   * - AXI4-Lite read
     - ``s_axi_ar*``, ``s_axi_r*``
     - west, M4
     - y 6.1 to 109.7

Lane l uses bits [64l+63:64l] of each operand and result and bits
[20l+19:20l] of ``res_flags``. The register file should abut the north edge
and the bypass network the south edge, so that no operand or result crosses
the block.

Clocks
------

``core_clk`` (943 ps) and ``axi_clk`` (1886 ps) come from one source, with the
rising edges of ``axi_clk`` aligned to every other rising edge of ``core_clk``.
No path between them is false. Both trees start at their west pins and are
built inside the block, so the core delivers each clock to its pin only.

The port budgets of the specification (377 ps into the operand registers, 519
ps into the decoded operation, 472 ps out of the results, 755 ps each way on
AXI) count from the mean clock arrival at the block's port registers. The
register file and the bypass network should therefore be clocked that much
after the block's clock pin. The table gives the arrival from sign-off's
clocks report of run release-1.1 (ECO 1's sign-off), with the skew over the port registers (3,893 on
``core_clk``, 129 on ``axi_clk``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival at the port registers, SS, TT, FF (ps)
     - Skew over the port registers, SS, TT, FF (ps)
   * - ``core_clk``
     - 456.9, 364.7, 316.1
     - 32.1, 25.3, 21.2
   * - ``axi_clk``
     - 476.1, 368.1, 308.3
     - 40.6, 28.7, 22.6

Both skews are within the specification's limits (47.15 ps on ``core_clk``,
94.3 ps on ``axi_clk``). Measured flat across both levels at SS with sign-off's
extraction, the insertion delay is at most 539.3 ps and the skew 77.8 ps over
41,582 registers (``scripts/clock_latency.tcl``, run release-1.1, on ECO 1's
database).

Operation, resets and scan
--------------------------

An operation presented in cycle n is sampled at the end of cycle n and its
result and flags are on the result ports for the whole of cycle n+8. The block
accepts one operation in every cycle, so throughput is one vector operation
per cycle (14, 28 or 56 FMAs by format). The sign-off bench measured 8 cycles
of latency and 1.000 operation per cycle on the top.

Both resets are synchronous and active low, and either can be asserted alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted alone
   * - ``core_rst_n``
     - Drops every operation in flight (``res_valid`` stays low) and ignores
       ``op_valid``. The register bank keeps its contents and AXI transfers go
       on. Flags of results delivered before the reset are still recorded.
       An operation in the first cycle after release is accepted.
   * - ``axi_rst_n``
     - Clears the register bank and holds every AXI ready and valid output low.
       Operations keep flowing with all lanes enabled, and their flags are not
       recorded. A transfer in the first ``axi_clk`` cycle after release is
       accepted.

Every flip-flop is a scan flip-flop. Each tile has ten chains of 267 or 268
flip-flops, and the top has twenty chains of its own, the longest 214, each
chain on one clock. In shift mode both clocks run at 10 ns with ``scan_en`` at
1, and every scan port has 40% of the period (4 ns) as its budget. In
functional operation ``scan_en`` must be held at 0. The scan flip-flops have
an inverting output, so a chain may invert its pattern.

.. list-table::
   :header-rows: 1

   * - Ports
     - Chains
   * - ``scan_in[10l+9:10l]``, ``scan_out[10l+9:10l]``
     - the ten chains of lane tile l (l = 0 to 13)
   * - ``scan_in[159:140]``, ``scan_out[159:140]``
     - the top's own twenty chains
   * - ``scan_en``
     - shift enable of every chain and of every clock gate's test input

Power
-----

The supply pins are the M9 straps of the block's mesh, ``VDD`` and ``VSS``,
1.6 um wide and vertical, a pair every 8.4 um with the two rails 4.2 um apart
(from run top-4; run top-3 had one pair every 25 um). M8 carries horizontal
straps at the same width and pitch. M7 segments over each tile join the mesh
to the tiles' M6 supply pins. The core's bumps or grid should land on the M9
straps, and the core routes nothing over the block on M8 or M9.

The IR drop limit of 3% per rail is shared between the levels, because their
drops add: 1% inside the tile and 2% from the block's M9 pins down to the tile
pins. The tile is fed in its own analysis only at the points where the top's
M7 segments cross its M6 straps, and run tile-3 gave 0.35% (2.4 mV). On run top-3's
single straps, fed at a modelled bump array with each rail's bumps 50 um
apart, the top read 1.98% on ``VDD`` and 2.95% on ``VSS``, which is why the
mesh now has three straps of each rail where it had one. Sign-off's analysis
of run release-1.1 (ECO 1's sign-off, as in top-8), fed at the modelled bump array (1,600 ``VDD`` and 2,000 ``VSS``
points), gives 1.05% (7.3 mV) at 235.1 mW on the workload at TT; the core
should land bumps at least that densely or run its own analysis with the
block's power.

Views
-----

``make views`` builds the views from the signed-off databases of both levels
(flow/views.sh) into build/views/. Its manifest (``manifest.tsv``) gives each
file's SHA-256, its run, its source and how it was made. The run checks that
the tile's GDS, LEF and Liberty are exactly those that the top's sign-off read,
and fails otherwise.

.. list-table::
   :header-rows: 1

   * - Files
     - Made by
     - Good for
   * - ``vfma_top.gds``, ``vfma_tile.gds``
     - copies of each level's final GDS (the top references the tile's cell)
     - the chip's stream-out, DRC and LVS
   * - ``vfma_top.lef``, ``vfma_tile.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed database
       (the tile's by ORFS's abstract step)
     - placement and routing of the core. Every metal layer, M8 and M9
       included, is a full blockage outside the pins
   * - ``vfma_top_pins.tsv``
     - read from the routed database
     - the pin table above, per bit
   * - ``vfma_top_ss.lib``, ``vfma_top_ff.lib``
     - ``write_timing_model`` in one session per corner, with only that
       corner's libraries and the tile's view of the same corner loaded
     - the core's timing at SS (setup) and FF (hold)
   * - ``vfma_tile_ss.lib``, ``vfma_tile_tt.lib``, ``vfma_tile_ff.lib``
     - the tile's flow (flow/tile/views.tcl), one corner per session, the
       views the top was built and signed off with
     - timing the top's netlist flat with the tile as a macro
   * - ``vfma_top.v``, ``vfma_tile.v``, and ``.pg.v`` with supply pins
     - sign-off's export of each routed database, without physical cells
     - gate-level simulation, equivalence, flat timing
   * - ``vfma_top_{ss,tt,ff}.spef``, ``vfma_tile_{ss,tt,ff}.spef``
     - sign-off's extraction of each level. The kit has one set of RC rules,
       so the three corners' files are the same extraction
     - flat timing with the netlists
   * - ``vfma_top_func.sdc``, ``vfma_top_shift.sdc``, and the tile's two
     - the project's constraints read with the mode set, on the netlist and
       extraction at SS, TT and FF together, and written out by
       ``write_sdc``. Each file states ps and fF, and read back it gives the
       original's worst setup and hold slack at SS and FF exactly
     - timing either level alone in the sign-off's own terms

The resolved constraints keep the port budgets as input and output delays
against one port register's clock pin (``-reference_pin``), the register
nearest the mean arrival at all three corners together. They therefore apply
only to this netlist.

Timing models
-------------

The models hold setup and hold checks at each input and clock-to-output arcs
from ``core_clk`` or ``axi_clk`` to each output. They are written with the
clock trees propagated and the source latency at 0, so the clock insertion is
inside every arc, and from the shift mode's constraints, with ``scan_en``
free. A model holds no clock period or port delay, and a model written from
the functional mode had exactly the same arcs, only without those of
``scan_en``. The port drivers and loads of the SDC are left out, because the
core's timer adds its own.

``flow/views/port_timing.tcl`` times the same ports in sta twice, once on the
netlist with sign-off's extraction and once on the model standing in a
wrapper, with ideal clock edges at the pins, no uncertainty and no derate, 10
fF on each output, and each input launched from its own clock. Each figure is
the worst over the ports named (every operation, AXI and scan port, and the
first and last bit of every lane's words and flags). Setup and hold give the
time after (setup) or before (hold) the clock edge at the pin at which the
input may change, and clock to output the arrival at the pin. The last column
is the netlist with sign-off's 5% derates, which the models leave out (run
release-1.1, ECO 1's database).

.. list-table::
   :header-rows: 1

   * - Arc
     - Corner
     - Model (ps)
     - Netlist (ps)
     - Netlist, derated (ps)
   * - ``operand_a`` setup
     - SS
     - −146.0
     - −146.0
     - −111.5
   * - ``op_valid`` setup
     - SS
     - −143.8
     - −143.8
     - −117.6
   * - ``op_lane_mask`` setup
     - SS
     - −159.0
     - −159.0
     - −129.1
   * - ``s_axi_wdata`` setup
     - SS
     - −234.8
     - −234.8
     - −201.6
   * - ``res_data`` clock to output
     - SS
     - 605.4
     - 605.8
     - 636.1
   * - ``s_axi_rdata`` clock to output
     - SS
     - 772.9
     - 776.1
     - 814.9
   * - ``operand_a`` hold
     - FF
     - 247.4
     - 247.4
     - 267.5
   * - ``op_valid`` hold
     - FF
     - 235.0
     - 235.0
     - 254.9
   * - ``s_axi_wdata`` hold
     - FF
     - 241.5
     - 241.5
     - 259.2
   * - ``res_data`` clock to output
     - FF
     - 395.6
     - 396.0
     - 415.8
   * - ``s_axi_rdata`` clock to output
     - FF
     - 462.6
     - 466.3
     - 489.6

The setup and hold checks of every compared input agree within 0.1 ps. Clock
to output is up to 5.4 ps early in the model (``s_axi_bresp`` at FF), and
``views.sh`` fails when an input differs by more than 1 ps or an output by more
than 10 ps. The scan outputs are the exception, up to 11.8 ps early at SS
and 13.3 ps at FF, because their output buffers sit far from the pins and the
model moves only the buffer's delay with the load, not the wire's. They are
timed at 10 ns only. The whole table is build/views/reports/port_timing.txt.

When using the models, note that:

* They carry no OCV. Sign-off times the block with 5% early and late derates,
  which moved the figures above by 20 to 70 ps, so the core must derate the
  models or keep that margin.
* Clock to output is the latest path only, at both corners. A hold check at
  the core's receiving registers therefore sees the latest data, not the
  earliest, and must be taken from flat timing with the netlist.
* Setup and hold are single values for an ideal edge at the pin. The pin
  capacitance is in the model, but the slew at the pin is not.

Not checked
-----------

* Every figure comes from run release-1.1 (release 1.1, ECO 1's database of
  the top); the pending list holds no open item.
* The top's IR drop was measured at a modelled bump array, not at the core's
  real bumps.
* The abstract LEFs were not checked against their GDS here (sign-off's LEF
  check covers the tile's as a macro of the top). The top's LEF was not read
  by a router.
* The models were compared only at the ports listed above and only in sta. No
  model was read by another timer, and no TT model of the top is delivered.
* The resolved SDC files were read back only by OpenSTA.
* The tile's views keep the 10 fF output load of the tile's SDC while
  ``write_timing_model`` runs. The same setting made the top's model count the
  load twice on every output (26 ps late at SS), so the tile's output arcs are
  probably late by a similar amount. This was not measured on the tile.
