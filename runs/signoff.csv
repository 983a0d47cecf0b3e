name,figure,value
apc_bank-base,bench_banked_events_per_cycle,4
apc_bank-base,bench_banked_latency_max_cycles,10
apc_bank-base,bench_clear_busy_cycles,204
apc_bank-base,bench_cycles,6538
apc_bank-base,bench_events_per_cycle,3.999
apc_bank-base,bench_latency_cycles,10
apc_bank-base,bench_port_reject_latency_cycles,4
apc_bank-base,bench_random_bank_events_per_cycle,3.842
apc_bank-base,bench_single_venue_events_per_cycle,1
apc_bank-base,bench_workload_accepted_share,0.967
apc_bank-base,cell_area_um2,3275.85
apc_bank-base,core_area_um2,8295.44
apc_bank-base,die_area_um2,8700.41
apc_bank-base,excepted_endpoints,0
apc_bank-base,exceptions,4
apc_bank-base,hold_slack_ns,0.006544
apc_bank-base,period_ns,1.176
apc_bank-base,power_mw,42.7346
apc_bank-base,setup_slack_ns,0.063142
apc_bank-base,synth_cells,15720
apc_bank-base,timed_endpoints,17466
apc_bank-base,wire_length_um,148085
apc_top-base,bench_banked_events_per_cycle,4
apc_top-base,bench_banked_latency_max_cycles,10
apc_top-base,bench_clear_busy_cycles,204
apc_top-base,bench_cycles,6538
apc_top-base,bench_events_per_cycle,3.999
apc_top-base,bench_latency_cycles,10
apc_top-base,bench_port_reject_latency_cycles,4
apc_top-base,bench_random_bank_events_per_cycle,3.842
apc_top-base,bench_single_venue_events_per_cycle,1
apc_top-base,bench_workload_accepted_share,0.967
apc_top-base,cell_area_um2,5082.98
apc_top-base,core_area_um2,79772.4
apc_top-base,die_area_um2,81032.1
apc_top-base,excepted_endpoints,1222
apc_top-base,exceptions,9
apc_top-base,hold_slack_ns,0.002767
apc_top-base,max_delays_ns,9.528
apc_top-base,period_ns,1.176
apc_top-base,power_mw,212.775
apc_top-base,setup_slack_ns,0.048504
apc_top-base,synth_cells,22798
apc_top-base,timed_endpoints,26472
apc_top-base,wire_length_um,410533
