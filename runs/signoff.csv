name,figure,value
vfma_tile,cell_area_um2,3893.36
vfma_tile,core_area_um2,6567.3
vfma_tile,die_area_um2,6929.35
vfma_tile,excepted_endpoints,0
vfma_tile,exceptions,1
vfma_tile,hold_slack_ns,0.004595
vfma_tile,period_ns,0.943
vfma_tile,power_mw,14.5482
vfma_tile,setup_slack_ns,0.006131
vfma_tile,synth_cells,29730
vfma_tile,timed_endpoints,13575
vfma_tile,wire_length_um,153790
vfma_top,bench_latency_cycles,8
vfma_top,bench_ops_per_cycle,1
vfma_top,cell_area_um2,4104.14
vfma_top,core_area_um2,134634
vfma_top,die_area_um2,136387
vfma_top,excepted_endpoints,0
vfma_top,exceptions,1
vfma_top,hold_slack_ns,0.003683
vfma_top,period_ns,0.943
vfma_top,power_mw,235.136
vfma_top,setup_slack_ns,0.004612
vfma_top,synth_cells,10403
vfma_top,timed_endpoints,29664
vfma_top,wire_length_um,620575
vfma_top_eco1,bench_latency_cycles,8
vfma_top_eco1,bench_ops_per_cycle,1
vfma_top_eco1,cell_area_um2,4104.26
vfma_top_eco1,core_area_um2,134634
vfma_top_eco1,die_area_um2,136387
vfma_top_eco1,excepted_endpoints,0
vfma_top_eco1,exceptions,1
vfma_top_eco1,hold_slack_ns,0.003746
vfma_top_eco1,period_ns,0.943
vfma_top_eco1,power_mw,235.14
vfma_top_eco1,setup_slack_ns,0.004633
vfma_top_eco1,synth_cells,10403
vfma_top_eco1,timed_endpoints,29664
vfma_top_eco1,wire_length_um,620576
vfma_tile_compact,cell_area_um2,3878.22
vfma_tile_compact,core_area_um2,5839.46
vfma_tile_compact,die_area_um2,6179.12
vfma_tile_compact,excepted_endpoints,0
vfma_tile_compact,exceptions,1
vfma_tile_compact,hold_slack_ns,0.006151
vfma_tile_compact,period_ns,0.943
vfma_tile_compact,power_mw,14.3643
vfma_tile_compact,setup_slack_ns,0.01091
vfma_tile_compact,synth_cells,29730
vfma_tile_compact,timed_endpoints,13575
vfma_tile_compact,wire_length_um,141632
