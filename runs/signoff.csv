name,figure,value
vfma_tile,cell_area_um2,3893.36
vfma_tile,core_area_um2,6567.3
vfma_tile,die_area_um2,6929.35
vfma_tile,excepted_endpoints,0
vfma_tile,exceptions,1
vfma_tile,hold_slack_ns,0.006488
vfma_tile,period_ns,0.943
vfma_tile,power_mw,14.5454
vfma_tile,setup_slack_ns,0.002165
vfma_tile,synth_cells,29730
vfma_tile,timed_endpoints,13575
vfma_tile,wire_length_um,153763
