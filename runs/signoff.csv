name,figure,value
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
