release-1.1-views: hand-off views of run release-1.1
====================================================

``make views -o signoff TOP_RUN=release-1.1 TILE_RUN=release-1.1`` in the
checkout of run release-1.1 (commit 3a136bf) wrote the hand-off views from that
run's databases and sign-off outputs, the top's from ECO 1's database and its
sign-off (``-o signoff`` keeps make from running the whole build again),
on 2026-12-23 from 00:57 to 01:03 UTC::

    views.sh: 24 views in build/views, manifest.tsv, port comparison in reports/port_timing.txt

The manifest (build/views/manifest.tsv) names run release-1.1 for each of the
24 views: both GDS, the tile's abstract LEF and the top's with its pin table,
both levels' netlists with and without supply pins, the SPEF of both levels at
SS, TT and FF (one file each; the kit has one set of RC rules, so the three
are the same), the tile's Liberty at SS, TT and FF, the top's at SS and FF,
and the SDC of both modes of each level. The views are not committed;
``make views`` writes them again after the full build.

The port comparison of flow/views/port_timing.tcl: every input check of the
top's models within 0.1 ps of the netlist; clock to output at most 5.4 ps
early in the model outside the scan outputs (``s_axi_bresp`` at FF), the scan
outputs up to 13.3 ps early. Against run release-1's views, ``op_valid``'s
setup at SS moved from −135.0 to −143.8 ps, since lane 0's stage 0 gate
enable no longer sets it; the other lines that run release-1's record lists
moved by 0.2 ps at most (the full release 1.0 table was not kept to compare). Lines of
build/views/reports/port_timing.txt: corner, port, check, ports compared,
model, netlist, netlist with sign-off's derates, largest difference, in ps::

    SS  operand_a     setup             28  -146.0  -146.0  -111.5 +0.0
    SS  op_valid      setup              1  -143.8  -143.8  -117.6 +0.0
    SS  op_lane_mask  setup             14  -159.0  -159.0  -129.1 +0.0
    SS  res_data      clock_to_output   28   605.4   605.8   636.1 -0.7
    SS  s_axi_rdata   clock_to_output   14   772.9   776.1   814.9 -4.2
    SS  scan_out      clock_to_output  160  1044.1  1044.7  1096.9 -11.8
    FF  operand_a     hold              28   247.4   247.4   267.5 +0.0
    FF  op_valid      hold               1   235.0   235.0   254.9 +0.0
    FF  res_data      clock_to_output   28   395.6   396.0   415.8 -0.7
    FF  s_axi_bresp   clock_to_output    1   656.3   661.7   694.8 -5.4
    FF  scan_out      clock_to_output  160   663.5   664.0   697.2 -13.3

doc/integration.rst takes its figures from these views and from run
release-1.1's sign-off.
