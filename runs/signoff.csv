name,figure,value
match_finder,bench_bytes_per_cycle,7.9961
match_finder,bench_cycles,20490
match_finder,bench_forced_slots,10
match_finder,bench_idle_end_ns,54420
match_finder,bench_idle_start_ns,6420
match_finder,bench_stall_cycles,10
match_finder,cell_area_um2,1.01263e+06
match_finder,cell_power_mw,48.0262
match_finder,core_area_um2,5.25574e+06
match_finder,die_area_um2,5.36281e+06
match_finder,excepted_endpoints,8030
match_finder,exceptions,15
match_finder,hold_slack_ns,0.117438
match_finder,max_delays_ns,8
match_finder,period_ns,8
match_finder,power_mw,97.3933
match_finder,setup_slack_ns,0.262427
match_finder,synth_cells,51411
match_finder,timed_endpoints,40635
match_finder,unforced_stalls,0
match_finder,wire_length_um,5.71806e+06
match_finder_eco2,bench_bytes_per_cycle,7.9805
match_finder_eco2,bench_cycles,20530
match_finder_eco2,bench_forced_slots,50
match_finder_eco2,bench_idle_end_ns,54420
match_finder_eco2,bench_idle_start_ns,6420
match_finder_eco2,bench_stall_cycles,50
match_finder_eco2,cell_area_um2,1.01263e+06
match_finder_eco2,cell_power_mw,48.0584
match_finder_eco2,core_area_um2,5.25574e+06
match_finder_eco2,die_area_um2,5.36281e+06
match_finder_eco2,excepted_endpoints,8030
match_finder_eco2,exceptions,15
match_finder_eco2,hold_slack_ns,0.117438
match_finder_eco2,max_delays_ns,8
match_finder_eco2,period_ns,8
match_finder_eco2,power_mw,97.2736
match_finder_eco2,setup_slack_ns,0.100052
match_finder_eco2,synth_cells,51359
match_finder_eco2,timed_endpoints,40635
match_finder_eco2,unforced_stalls,0
match_finder_eco2,wire_length_um,5.72397e+06
match_finder_eco3,bench_bytes_per_cycle,7.9805
match_finder_eco3,bench_cycles,20530
match_finder_eco3,bench_forced_slots,50
match_finder_eco3,bench_idle_end_ns,54420
match_finder_eco3,bench_idle_start_ns,6420
match_finder_eco3,bench_stall_cycles,50
match_finder_eco3,cell_area_um2,1.01263e+06
match_finder_eco3,cell_power_mw,48.059
match_finder_eco3,core_area_um2,5.25574e+06
match_finder_eco3,die_area_um2,5.36281e+06
match_finder_eco3,excepted_endpoints,8038
match_finder_eco3,exceptions,15
match_finder_eco3,hold_slack_ns,0.117438
match_finder_eco3,max_delays_ns,8
match_finder_eco3,period_ns,8
match_finder_eco3,power_mw,97.2741
match_finder_eco3,setup_slack_ns,0.100051
match_finder_eco3,synth_cells,51564
match_finder_eco3,timed_endpoints,40665
match_finder_eco3,unforced_stalls,0
match_finder_eco3,wire_length_um,5.74572e+06
