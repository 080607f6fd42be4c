Sancerre-VFMA integration notes
===============================

Sancerre-VFMA is delivered to core integration as a hard macro, one copy per
core. The core's scheduler is built around its fixed latency of eight
``core_clk`` cycles, and the register file and bypass network beside it are
balanced to its clock insertion delay.

Views
-----

``make views`` writes the hand-off views of both levels under build/views/
from the signed-off (or, until then, the best routed) databases.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Layout
     - ``vfma_top.gds`` and ``vfma_tile.gds``
   * - Abstract
     - ``vfma_top.lef``
   * - Timing models
     - ``vfma_top_ss.lib`` and ``vfma_top_ff.lib``, each written in a session with one corner loaded, from an SDC without a driving cell on the clock pins
   * - Netlists
     - ``vfma_top.v`` and ``vfma_tile.v``
   * - Parasitics
     - ``vfma_top.spef`` and ``vfma_tile.spef``
   * - Constraints
     - ``vfma_top_func.sdc`` and ``vfma_top_shift.sdc``

Placement in the core
---------------------

The operand pins lie on the north edge, above the lane tile that uses them, so
the register file should abut the north edge. Results and flags leave on the
south edge below their tile, toward the bypass network. Clocks, resets and the
AXI4-Lite port are on the west edge. Scan ports are on the south edge below
their tile. Routing inside the block uses M1 to M7, and M8 and M9 carry the
block's power mesh, which expects bumps for each rail at a 50 um pitch.

Clocks and resets
-----------------

``core_clk`` and ``axi_clk`` come from one source, with ``axi_clk`` at half
the frequency and its rising edges aligned with every other ``core_clk``
rising edge. The clocks are synchronous, and the paths between them are timed
as single-cycle paths of the core clock. Both resets are synchronous and
active low, and either can be asserted alone (the interface specification says
what each does).

Budgets
-------

The block meets its timing with the port budgets of the specification: 377 ps
of input delay on operands, 519 ps on the decoded operation and the core
reset, 472 ps of output delay on results and flags, and 755 ps on the AXI
port, all counted from the mean clock arrival at the port registers. Clock
insertion from the block pins to any flop is at most 595 ps and the skew at
most 100 ps.
