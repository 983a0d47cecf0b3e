name,figure,value
apc_bank-b,bench_banked_events_per_cycle,4
apc_bank-b,bench_banked_latency_max_cycles,10
apc_bank-b,bench_clear_busy_cycles,204
apc_bank-b,bench_cycles,6538
apc_bank-b,bench_events_per_cycle,3.999
apc_bank-b,bench_latency_cycles,10
apc_bank-b,bench_port_reject_latency_cycles,4
apc_bank-b,bench_random_bank_events_per_cycle,3.842
apc_bank-b,bench_single_venue_events_per_cycle,1
apc_bank-b,bench_workload_accepted_share,0.967
apc_bank-b,cell_area_um2,2997.94
apc_bank-b,core_area_um2,8295.44
apc_bank-b,die_area_um2,8700.41
apc_bank-b,excepted_endpoints,0
apc_bank-b,exceptions,4
apc_bank-b,hold_slack_ns,0.010404
apc_bank-b,period_ns,1.176
apc_bank-b,power_mw,42.6884
apc_bank-b,setup_slack_ns,0.118989
apc_bank-b,synth_cells,15626
apc_bank-b,timed_endpoints,17466
apc_bank-b,wire_length_um,143636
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
apc_bank-base,cell_area_um2,2997.94
apc_bank-base,core_area_um2,8295.44
apc_bank-base,die_area_um2,8700.41
apc_bank-base,excepted_endpoints,0
apc_bank-base,exceptions,4
apc_bank-base,hold_slack_ns,0.010404
apc_bank-base,period_ns,1.176
apc_bank-base,power_mw,42.6889
apc_bank-base,setup_slack_ns,0.156027
apc_bank-base,synth_cells,15720
apc_bank-base,timed_endpoints,17466
apc_bank-base,wire_length_um,143613
apc_bank_900-b,bench_banked_events_per_cycle,4
apc_bank_900-b,bench_banked_latency_max_cycles,10
apc_bank_900-b,bench_clear_busy_cycles,204
apc_bank_900-b,bench_cycles,6538
apc_bank_900-b,bench_events_per_cycle,3.999
apc_bank_900-b,bench_latency_cycles,10
apc_bank_900-b,bench_port_reject_latency_cycles,4
apc_bank_900-b,bench_random_bank_events_per_cycle,3.842
apc_bank_900-b,bench_single_venue_events_per_cycle,1
apc_bank_900-b,bench_workload_accepted_share,0.967
apc_bank_900-b,cell_area_um2,2997.94
apc_bank_900-b,core_area_um2,8295.44
apc_bank_900-b,die_area_um2,8700.41
apc_bank_900-b,excepted_endpoints,0
apc_bank_900-b,exceptions,4
apc_bank_900-b,hold_slack_ns,0.010404
apc_bank_900-b,period_ns,1.111
apc_bank_900-b,power_mw,44.1785
apc_bank_900-b,setup_slack_ns,0.053989
apc_bank_900-b,synth_cells,15626
apc_bank_900-b,timed_endpoints,17466
apc_bank_900-b,wire_length_um,143636
apc_bank_900-base,bench_banked_events_per_cycle,4
apc_bank_900-base,bench_banked_latency_max_cycles,10
apc_bank_900-base,bench_clear_busy_cycles,204
apc_bank_900-base,bench_cycles,6538
apc_bank_900-base,bench_events_per_cycle,3.999
apc_bank_900-base,bench_latency_cycles,10
apc_bank_900-base,bench_port_reject_latency_cycles,4
apc_bank_900-base,bench_random_bank_events_per_cycle,3.842
apc_bank_900-base,bench_single_venue_events_per_cycle,1
apc_bank_900-base,bench_workload_accepted_share,0.967
apc_bank_900-base,cell_area_um2,2997.94
apc_bank_900-base,core_area_um2,8295.44
apc_bank_900-base,die_area_um2,8700.41
apc_bank_900-base,excepted_endpoints,0
apc_bank_900-base,exceptions,4
apc_bank_900-base,hold_slack_ns,0.010404
apc_bank_900-base,period_ns,1.111
apc_bank_900-base,power_mw,44.179
apc_bank_900-base,setup_slack_ns,0.091027
apc_bank_900-base,synth_cells,15720
apc_bank_900-base,timed_endpoints,17466
apc_bank_900-base,wire_length_um,143613
apc_top-b,bench_banked_events_per_cycle,4
apc_top-b,bench_banked_latency_max_cycles,10
apc_top-b,bench_clear_busy_cycles,204
apc_top-b,bench_cycles,6538
apc_top-b,bench_events_per_cycle,3.999
apc_top-b,bench_latency_cycles,10
apc_top-b,bench_port_reject_latency_cycles,4
apc_top-b,bench_random_bank_events_per_cycle,3.842
apc_top-b,bench_single_venue_events_per_cycle,1
apc_top-b,bench_workload_accepted_share,0.967
apc_top-b,cell_area_um2,5071.58
apc_top-b,core_area_um2,79772.4
apc_top-b,die_area_um2,81032.1
apc_top-b,excepted_endpoints,1224
apc_top-b,exceptions,9
apc_top-b,hold_slack_ns,0.006582
apc_top-b,max_delays_ns,9.528
apc_top-b,period_ns,1.176
apc_top-b,power_mw,212.639
apc_top-b,setup_slack_ns,0.077274
apc_top-b,synth_cells,22482
apc_top-b,timed_endpoints,26474
apc_top-b,wire_length_um,420213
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
apc_top-base,cell_area_um2,5071.58
apc_top-base,core_area_um2,79772.4
apc_top-base,die_area_um2,81032.1
apc_top-base,excepted_endpoints,1222
apc_top-base,exceptions,9
apc_top-base,hold_slack_ns,0.006642
apc_top-base,max_delays_ns,9.528
apc_top-base,period_ns,1.176
apc_top-base,power_mw,212.637
apc_top-base,setup_slack_ns,0.077356
apc_top-base,synth_cells,22626
apc_top-base,timed_endpoints,26472
apc_top-base,wire_length_um,418158
apc_top_900-b,bench_banked_events_per_cycle,4
apc_top_900-b,bench_banked_latency_max_cycles,10
apc_top_900-b,bench_clear_busy_cycles,204
apc_top_900-b,bench_cycles,6538
apc_top_900-b,bench_events_per_cycle,3.999
apc_top_900-b,bench_latency_cycles,10
apc_top_900-b,bench_port_reject_latency_cycles,4
apc_top_900-b,bench_random_bank_events_per_cycle,3.842
apc_top_900-b,bench_single_venue_events_per_cycle,1
apc_top_900-b,bench_workload_accepted_share,0.967
apc_top_900-b,cell_area_um2,5071.58
apc_top_900-b,core_area_um2,79772.4
apc_top_900-b,die_area_um2,81032.1
apc_top_900-b,excepted_endpoints,1224
apc_top_900-b,exceptions,9
apc_top_900-b,hold_slack_ns,0.006582
apc_top_900-b,max_delays_ns,9.333
apc_top_900-b,period_ns,1.111
apc_top_900-b,power_mw,220.026
apc_top_900-b,setup_slack_ns,0.012274
apc_top_900-b,synth_cells,22482
apc_top_900-b,timed_endpoints,26474
apc_top_900-b,wire_length_um,420213
apc_top_900-base,bench_banked_events_per_cycle,4
apc_top_900-base,bench_banked_latency_max_cycles,10
apc_top_900-base,bench_clear_busy_cycles,204
apc_top_900-base,bench_cycles,6538
apc_top_900-base,bench_events_per_cycle,3.999
apc_top_900-base,bench_latency_cycles,10
apc_top_900-base,bench_port_reject_latency_cycles,4
apc_top_900-base,bench_random_bank_events_per_cycle,3.842
apc_top_900-base,bench_single_venue_events_per_cycle,1
apc_top_900-base,bench_workload_accepted_share,0.967
apc_top_900-base,cell_area_um2,5071.58
apc_top_900-base,core_area_um2,79772.4
apc_top_900-base,die_area_um2,81032.1
apc_top_900-base,excepted_endpoints,1222
apc_top_900-base,exceptions,9
apc_top_900-base,hold_slack_ns,0.006642
apc_top_900-base,max_delays_ns,9.333
apc_top_900-base,period_ns,1.111
apc_top_900-base,power_mw,220.024
apc_top_900-base,setup_slack_ns,0.012356
apc_top_900-base,synth_cells,22626
apc_top_900-base,timed_endpoints,26472
apc_top_900-base,wire_length_um,418158
