name,figure,value
pcc_slice,bench_busy_end_ns,10721
pcc_slice,bench_busy_start_ns,428
pcc_slice,bench_idle_end_ns,13724
pcc_slice,bench_idle_start_ns,11221
pcc_slice,bench_tile_cycles,4040
pcc_slice,cell_area_um2,19254.5
pcc_slice,core_area_um2,36935.8
pcc_slice,die_area_um2,37352.5
pcc_slice,excepted_endpoints,454
pcc_slice,exceptions,16
pcc_slice,hold_slack_ns,0.008981
pcc_slice,max_delays_ns,1.20785
pcc_slice,period_ns,0.833
pcc_slice,power_mw,82.4631
pcc_slice,setup_slack_ns,0.019006
pcc_slice,synth_cells,107478
pcc_slice,timed_endpoints,87832
pcc_slice,wire_length_um,901221
pcc_slice_eco,bench_busy_end_ns,10709
pcc_slice_eco,bench_busy_start_ns,428
pcc_slice_eco,bench_idle_end_ns,13712
pcc_slice_eco,bench_idle_start_ns,11209
pcc_slice_eco,bench_tile_cycles,3975
pcc_slice_eco,cell_area_um2,19265.5
pcc_slice_eco,core_area_um2,36935.8
pcc_slice_eco,die_area_um2,37352.5
pcc_slice_eco,excepted_endpoints,454
pcc_slice_eco,exceptions,16
pcc_slice_eco,hold_slack_ns,0.008984
pcc_slice_eco,max_delays_ns,1.20785
pcc_slice_eco,period_ns,0.833
pcc_slice_eco,power_mw,82.8571
pcc_slice_eco,setup_slack_ns,0.022638
pcc_slice_eco,synth_cells,106218
pcc_slice_eco,timed_endpoints,87832
pcc_slice_eco,wire_length_um,902764
pcc_top,bench_busy_end_ns,13967
pcc_top,bench_busy_start_ns,975
pcc_top,bench_idle_end_ns,17965
pcc_top,bench_idle_start_ns,15465
pcc_top,bench_one_cluster_emission_cycles,123
pcc_top,bench_one_cluster_interval_cycles,3742
pcc_top,bench_tile_cycles,4128
pcc_top,cell_area_um2,12946.7
pcc_top,core_area_um2,375864
pcc_top,die_area_um2,378677
pcc_top,excepted_endpoints,103
pcc_top,exceptions,10
pcc_top,hold_slack_ns,0.002885
pcc_top,max_delays_ns,1.291
pcc_top,period_ns,0.833
pcc_top,power_mw,676.434
pcc_top,setup_slack_ns,0.061966
pcc_top,synth_cells,43072
pcc_top,timed_endpoints,103000
pcc_top,wire_length_um,738890
pcc_top_eco,bench_busy_end_ns,16002
pcc_top_eco,bench_busy_start_ns,975
pcc_top_eco,bench_idle_end_ns,20389
pcc_top_eco,bench_idle_start_ns,17889
pcc_top_eco,bench_one_cluster_emission_cycles,123
pcc_top_eco,bench_one_cluster_interval_cycles,4060
pcc_top_eco,bench_tile_cycles,4912
pcc_top_eco,cell_area_um2,13124.9
pcc_top_eco,core_area_um2,315665
pcc_top_eco,die_area_um2,318264
pcc_top_eco,excepted_endpoints,103
pcc_top_eco,exceptions,10
pcc_top_eco,hold_slack_ns,0.005272
pcc_top_eco,max_delays_ns,1.291
pcc_top_eco,period_ns,0.833
pcc_top_eco,power_mw,650.733
pcc_top_eco,setup_slack_ns,0.02662
pcc_top_eco,synth_cells,43068
pcc_top_eco,timed_endpoints,103000
pcc_top_eco,wire_length_um,715201
