release-1-views: hand-off views of run release-1
================================================

``make views -o signoff TOP_RUN=release-1 TILE_RUN=release-1`` in the checkout
of run release-1 (commit 03c903f) wrote the hand-off views from that run's
databases and sign-off outputs, beside the run's last own check (``-o signoff``
keeps make from running the whole build again)::

    views.sh: 24 views in build/views, manifest.tsv, port comparison in reports/port_timing.txt

The manifest (build/views/manifest.tsv) names run release-1 for each of the 24
views: both GDS, the tile's abstract LEF and the top's (``write_abstract_lef``)
with its pin table, both levels' netlists with and without supply pins, the
SPEF of both levels at SS, TT and FF (one file each; the kit has one set of RC
rules, so the three are the same), the tile's Liberty at SS, TT and FF, the
top's at SS and FF, and the SDC of both modes of each level. The views are not
committed; ``make views`` writes them again after the full build.

The port comparison of flow/views/port_timing.tcl gives, line for line, the
figures of runs/top-8-views.rst: every input check of the top's models within
0.1 ps of the netlist, clock to output at most 5.3 ps early in the model outside
the scan outputs (``s_axi_bresp`` at FF), the scan outputs up to 13.2 ps early.
Lines of build/views/reports/port_timing.txt: corner, port, check, ports
compared, model, netlist, netlist with sign-off's derates, largest difference,
in ps::

    SS  operand_a     setup            28  -146.1  -146.1  -111.6  +0.0
    SS  op_valid      setup             1  -135.0  -135.0  -108.4  +0.0
    SS  op_lane_mask  setup            14  -159.1  -159.1  -129.3  +0.0
    SS  res_data      clock_to_output  28   605.2   605.6   635.9  -0.7
    SS  s_axi_rdata   clock_to_output  14   773.0   776.2   815.0  -4.2
    SS  scan_out      clock_to_output 160  1044.2  1044.8  1097.0 -11.8
    FF  operand_a     hold             28   247.4   247.4   267.5  +0.0
    FF  op_valid      hold              1   235.0   235.0   255.0  +0.0
    FF  res_data      clock_to_output  28   395.6   396.0   415.8  -0.7
    FF  s_axi_bresp   clock_to_output   1   656.4   661.7   694.8  -5.3
    FF  scan_out      clock_to_output 160   663.5   664.1   697.3 -13.2
