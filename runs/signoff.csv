name,figure,value
breithorn_rfc,bench_demotion_after_stall,5
breithorn_rfc,bench_demotion_wait,5
breithorn_rfc,bench_engine_busy_cycles,15
breithorn_rfc,bench_hit_ipc,1
breithorn_rfc,bench_idle_end_ns,3732
breithorn_rfc,bench_idle_start_ns,3282
breithorn_rfc,bench_load_end_ns,3201
breithorn_rfc,bench_load_start_ns,1162
breithorn_rfc,bench_miss_cycles,5
breithorn_rfc,bench_swap_cycles,9
breithorn_rfc,bench_uncached_ipc,0.4487
breithorn_rfc,bench_uncached_ipc_after_reset,0.2384
breithorn_rfc,bench_uncached_ipc_lat6,0.3114
breithorn_rfc,bench_uncached_rmw_ipc,0.4023
breithorn_rfc,cell_area_um2,8434.05
breithorn_rfc,core_area_um2,25917.4
breithorn_rfc,die_area_um2,27391.7
breithorn_rfc,excepted_endpoints,3198
breithorn_rfc,exceptions,10
breithorn_rfc,hold_slack_ns,0.013153
breithorn_rfc,max_delays_ns,1
breithorn_rfc,period_ns,1
breithorn_rfc,power_mw,49.3644
breithorn_rfc,setup_slack_ns,0.077561
breithorn_rfc,synth_cells,46599
breithorn_rfc,timed_endpoints,54822
breithorn_rfc,wire_length_um,532361
breithorn_rfc_eco1,bench_demotion_after_stall,5
breithorn_rfc_eco1,bench_demotion_wait,5
breithorn_rfc_eco1,bench_engine_busy_cycles,15
breithorn_rfc_eco1,bench_hit_ipc,1
breithorn_rfc_eco1,bench_idle_end_ns,4019.6
breithorn_rfc_eco1,bench_idle_start_ns,3519.65
breithorn_rfc_eco1,bench_load_end_ns,3429.66
breithorn_rfc_eco1,bench_load_start_ns,1164.33
breithorn_rfc_eco1,bench_miss_cycles,5
breithorn_rfc_eco1,bench_swap_cycles,9
breithorn_rfc_eco1,bench_uncached_ipc,0.4487
breithorn_rfc_eco1,bench_uncached_ipc_after_reset,0.2384
breithorn_rfc_eco1,bench_uncached_ipc_lat6,0.3114
breithorn_rfc_eco1,bench_uncached_rmw_ipc,0.4023
breithorn_rfc_eco1,cell_area_um2,8460.25
breithorn_rfc_eco1,core_area_um2,25917.4
breithorn_rfc_eco1,die_area_um2,27391.7
breithorn_rfc_eco1,excepted_endpoints,3198
breithorn_rfc_eco1,exceptions,10
breithorn_rfc_eco1,hold_slack_ns,0.007821
breithorn_rfc_eco1,max_delays_ns,1.111
breithorn_rfc_eco1,period_ns,1.111
breithorn_rfc_eco1,power_mw,45.3395
breithorn_rfc_eco1,setup_slack_ns,0.007138
breithorn_rfc_eco1,synth_cells,46054
breithorn_rfc_eco1,timed_endpoints,55447
breithorn_rfc_eco1,wire_length_um,528326
breithorn_rfc_eco2,bench_demotion_after_stall,5
breithorn_rfc_eco2,bench_demotion_wait,5
breithorn_rfc_eco2,bench_engine_busy_cycles,15
breithorn_rfc_eco2,bench_hit_ipc,1
breithorn_rfc_eco2,bench_idle_end_ns,4019.6
breithorn_rfc_eco2,bench_idle_start_ns,3519.65
breithorn_rfc_eco2,bench_load_end_ns,3429.66
breithorn_rfc_eco2,bench_load_start_ns,1164.33
breithorn_rfc_eco2,bench_miss_cycles,5
breithorn_rfc_eco2,bench_swap_cycles,9
breithorn_rfc_eco2,bench_uncached_ipc,0.4487
breithorn_rfc_eco2,bench_uncached_ipc_after_reset,0.2384
breithorn_rfc_eco2,bench_uncached_ipc_lat6,0.3114
breithorn_rfc_eco2,bench_uncached_rmw_ipc,0.4023
breithorn_rfc_eco2,cell_area_um2,8481.55
breithorn_rfc_eco2,core_area_um2,25917.4
breithorn_rfc_eco2,die_area_um2,27391.7
breithorn_rfc_eco2,excepted_endpoints,3198
breithorn_rfc_eco2,exceptions,10
breithorn_rfc_eco2,hold_slack_ns,0.012323
breithorn_rfc_eco2,max_delays_ns,1.111
breithorn_rfc_eco2,period_ns,1.111
breithorn_rfc_eco2,power_mw,44.665
breithorn_rfc_eco2,setup_slack_ns,0.078117
breithorn_rfc_eco2,synth_cells,45707
breithorn_rfc_eco2,timed_endpoints,54822
breithorn_rfc_eco2,wire_length_um,512882
