name,figure,value
ope_cluster,bench_alternating_macs_per_cycle,7.727
ope_cluster,bench_cycles,9368
ope_cluster,bench_macs_per_cycle,7.87
ope_cluster,cell_area_um2,4111.53
ope_cluster,core_area_um2,67114.2
ope_cluster,die_area_um2,67697.4
ope_cluster,excepted_endpoints,0
ope_cluster,exceptions,2
ope_cluster,hold_slack_ns,0.011476
ope_cluster,period_ns,1
ope_cluster,power_mw,204.161
ope_cluster,setup_slack_ns,0.018911
ope_cluster,synth_cells,22512
ope_cluster,timed_endpoints,28442
ope_cluster,wire_length_um,283989
ope_cluster_eco,bench_alternating_macs_per_cycle,7.727
ope_cluster_eco,bench_cycles,9368
ope_cluster_eco,bench_macs_per_cycle,7.87
ope_cluster_eco,cell_area_um2,4111.53
ope_cluster_eco,core_area_um2,67114.2
ope_cluster_eco,die_area_um2,67697.4
ope_cluster_eco,excepted_endpoints,0
ope_cluster_eco,exceptions,2
ope_cluster_eco,hold_slack_ns,0.010996
ope_cluster_eco,period_ns,1
ope_cluster_eco,power_mw,204.584
ope_cluster_eco,setup_slack_ns,0.018911
ope_cluster_eco,synth_cells,22512
ope_cluster_eco,timed_endpoints,28442
ope_cluster_eco,wire_length_um,283989
ope_tile,bench_alternating_macs_per_cycle,7.727
ope_tile,bench_cycles,9368
ope_tile,bench_macs_per_cycle,7.87
ope_tile,cell_area_um2,4290.65
ope_tile,core_area_um2,12525.3
ope_tile,die_area_um2,12610.8
ope_tile,excepted_endpoints,0
ope_tile,exceptions,2
ope_tile,hold_slack_ns,0.008681
ope_tile,period_ns,1
ope_tile,power_mw,47.1495
ope_tile,setup_slack_ns,0.019412
ope_tile,synth_cells,29648
ope_tile,timed_endpoints,16574
ope_tile,wire_length_um,193442
ope_tile_eco,bench_alternating_macs_per_cycle,7.727
ope_tile_eco,bench_cycles,9368
ope_tile_eco,bench_macs_per_cycle,7.87
ope_tile_eco,cell_area_um2,4329.72
ope_tile_eco,core_area_um2,12525.3
ope_tile_eco,die_area_um2,12610.8
ope_tile_eco,excepted_endpoints,0
ope_tile_eco,exceptions,2
ope_tile_eco,hold_slack_ns,0.00951
ope_tile_eco,period_ns,1
ope_tile_eco,power_mw,47.2551
ope_tile_eco,setup_slack_ns,0.020449
ope_tile_eco,synth_cells,29707
ope_tile_eco,timed_endpoints,16574
ope_tile_eco,wire_length_um,202965
