top-1: first placement of the top with fourteen lanes
=====================================================

This run placed the top (RTL of commit 0045438 less the tile reset register,
LANES 14) on the tile's abstract from the clock-tree stage of the tile's
second run (the closing notes' early-abstract route), with the floorplan,
pin, grid and band scripts of the top. Clocks were ideal.

Floorplan
---------

With the plan's 4 um between columns, seven columns made the outline 536.49
by 235.98 um, 2.27:1 against the required 2.5:1. The channels between columns
were widened to 11.232 um, inside the 12 um limit, which gave 577.962 by
235.980 um (2.45:1) and more room for the repeaters of the buses that cross a
neighbouring tile. The floorplan check passed all eleven items::

    PASS top outline: 577.962 x 235.980 um, 2.45:1 with the long edges north and south
    PASS top channels and keep-outs: channels 10.800 to 11.232 um, keep-outs up to 1.000 um, limit 12.0 um
    PASS top chains: 20 chains, longest 214 (limit 300), clocks ['axi_clk', 'core_clk']
    PASS top tile feed points: 8 VDD and 8 VSS straps over each of 14 tiles

Placement
---------

The top's own logic came to 17,506 cells after placement and repair, 11,444
of them buffers and inverters on the operand, result and scan-enable nets,
plus 14,040 tap cells. Worst setup slack at SS was −328.1 ps (TNS −4,610 ps,
37 endpoints) and there were 162 hold violations before any hold repair. The
worst paths were:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Cause and fix
   * - ``core_rst_n`` to the far tiles' reset pins
     - −328.1 to −210.3
     - The port's 519 ps budget leaves 424 ps for about 460 um of wire. The
       tiles now take the reset one cycle late from a register beside the pin
       (commit 0045438 onward), which their clock-gating-only use allows.
   * - ``axi_rst_n`` to ``s_axi_arready``
     - −216.2
     - The readies are gated by the reset input itself, so that no transfer
       is accepted while the bank is in reset, and the input's 755 ps plus the
       output's 755 ps leave 348 ps. The gate sits at the end of the buffer
       tree that also resets the bank. Open: the next pass gives the ready
       gates their own branch of the reset net.

The remaining paths of both clocks had positive slack with ideal clocks.

Clock
-----

The top engineer's trunk trial on a hand-written tile abstract (run top-0)
balanced its seven column taps within 14 ps but reached them at 372 to
386 ps at SS against the 300 ps budget, and the top's own registers spread
over 320 ps behind the lane clock gates of the north band. With the tile's
177 to 230 ps the farthest flop would sit at 600 to 650 ps, over the 595 ps
cap. The insertion cap and the flat skew stay open.

Not run
-------

Clock tree, routing and the sign-off command on this database; the top was
not placed again after the reset register was added.
