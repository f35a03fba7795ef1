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
