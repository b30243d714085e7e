name,figure,value
aisd,bench_bursts_per_s,60264
aisd,bench_cycles,33754
aisd,bench_latency_cycles,6439
aisd,bench_turnaround_cycles,6696
aisd,cell_area_um2,729679
aisd,core_area_um2,2.96923e+06
aisd,die_area_um2,3.04598e+06
aisd,excepted_endpoints,304
aisd,exceptions,14
aisd,hold_slack_ns,0.056369
aisd,max_delays_ns,7.44
aisd,period_ns,7.44
aisd,power_mw,58.1119
aisd,setup_slack_ns,0.545971
aisd,synth_cells,43559
aisd,timed_endpoints,27476
aisd,wire_length_um,2.55541e+06
aisd_flight,bench_bursts_per_s,60264
aisd_flight,bench_cycles,33754
aisd_flight,bench_latency_cycles,6439
aisd_flight,bench_turnaround_cycles,6696
aisd_flight,cell_area_um2,730280
aisd_flight,cells_changed,17
aisd_flight,core_area_um2,2.96923e+06
aisd_flight,die_area_um2,3.04598e+06
aisd_flight,excepted_endpoints,304
aisd_flight,exceptions,14
aisd_flight,hold_slack_ns,0.036373
aisd_flight,max_delays_ns,7.44
aisd_flight,period_ns,7.44
aisd_flight,power_mw,58.1189
aisd_flight,setup_slack_ns,0.542916
aisd_flight,synth_cells,47765
aisd_flight,timed_endpoints,27476
aisd_flight,wire_length_um,2.55523e+06
