name,figure,value
iso_engine,bench_event_interval_cycles,40
iso_engine,bench_idle_end_ns,44178.8
iso_engine,bench_idle_start_ns,29184.8
iso_engine,bench_latency_cycles,22
iso_engine,bench_load_end_ns,29070.5
iso_engine,bench_load_start_ns,253.7
iso_engine,bench_seed_positions,6
iso_engine,cell_area_um2,583420
iso_engine,core_area_um2,5.2088e+06
iso_engine,die_area_um2,5.45708e+06
iso_engine,excepted_endpoints,1484
iso_engine,exceptions,10
iso_engine,hold_slack_ns,0.035065
iso_engine,latency_six_lane_equivalent_cycles,22
iso_engine,max_delays_ns,7.14
iso_engine,period_ns,7.14
iso_engine,power_mw,72.558
iso_engine,setup_slack_ns,-2.14294
iso_engine,synth_cells,25712
iso_engine,timed_endpoints,17389
iso_engine,wire_length_um,6.18289e+06
iso_tile,bench_event_interval_cycles,40
iso_tile,bench_idle_end_ns,44178.8
iso_tile,bench_idle_start_ns,29184.8
iso_tile,bench_latency_cycles,22
iso_tile,bench_load_end_ns,29070.5
iso_tile,bench_load_start_ns,253.7
iso_tile,bench_seed_positions,6
iso_tile,cell_area_um2,243935
iso_tile,core_area_um2,367409
iso_tile,die_area_um2,378085
iso_tile,excepted_endpoints,0
iso_tile,exceptions,4
iso_tile,hold_slack_ns,0.031497
iso_tile,period_ns,7.14
iso_tile,power_mw,8.18548
iso_tile,setup_slack_ns,0.181874
iso_tile,synth_cells,15290
iso_tile,timed_endpoints,6038
iso_tile,wire_length_um,679933
