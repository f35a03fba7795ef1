name,figure,value
vtb_tile,bench_load_bytes_per_cycle,256
vtb_tile,bench_load_latency_cycles,8
vtb_tile,bench_store_bytes_per_cycle,256
vtb_tile,cell_area_um2,9776.02
vtb_tile,core_area_um2,14534.3
vtb_tile,die_area_um2,15114.7
vtb_tile,excepted_endpoints,0
vtb_tile,exceptions,2
vtb_tile,hold_slack_ns,-0.010356
vtb_tile,period_ns,0.8888
vtb_tile,power_mw,29.7379
vtb_tile,setup_slack_ns,-0.074004
vtb_tile,synth_cells,56905
vtb_tile,timed_endpoints,141954
vtb_tile,wire_length_um,529549
vtb_top,bench_load_bytes_per_cycle,256
vtb_top,bench_load_latency_cycles,8
vtb_top,bench_store_bytes_per_cycle,256
vtb_top,cell_area_um2,12253.7
vtb_top,core_area_um2,175135
vtb_top,die_area_um2,179256
vtb_top,excepted_endpoints,75338
vtb_top,exceptions,33
vtb_top,hold_slack_ns,-0.16744
vtb_top,max_delays_ns,0.8888
vtb_top,period_ns,0.8888
vtb_top,power_mw,342.651
vtb_top,setup_slack_ns,-0.397453
vtb_top,synth_cells,45399
vtb_top,timed_endpoints,161451
vtb_top,wire_length_um,1.21656e+06
