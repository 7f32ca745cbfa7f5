name,figure,value
pcc_slice,bench_busy_end_ns,15786
pcc_slice,bench_busy_start_ns,428
pcc_slice,bench_idle_end_ns,18790
pcc_slice,bench_idle_start_ns,16287
pcc_slice,bench_tile_cycles,6159
pcc_slice,cell_area_um2,11011
pcc_slice,core_area_um2,24836.4
pcc_slice,die_area_um2,25179.4
pcc_slice,excepted_endpoints,454
pcc_slice,exceptions,16
pcc_slice,hold_slack_ns,0.009528
pcc_slice,max_delays_ns,0.833
pcc_slice,period_ns,0.833
pcc_slice,power_mw,77.2978
pcc_slice,setup_slack_ns,0.021963
pcc_slice,synth_cells,60275
pcc_slice,timed_endpoints,57884
pcc_slice,wire_length_um,434656
