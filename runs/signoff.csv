name,figure,value
aisd,bench_bursts_per_s,60264
aisd,bench_cycles,33754
aisd,bench_latency_cycles,6439
aisd,bench_turnaround_cycles,6696
aisd,cell_area_um2,727700
aisd,core_area_um2,2.96923e+06
aisd,die_area_um2,3.04598e+06
aisd,excepted_endpoints,304
aisd,exceptions,14
aisd,hold_slack_ns,0.046199
aisd,max_delays_ns,7.44
aisd,period_ns,7.44
aisd,power_mw,58.1551
aisd,setup_slack_ns,0.482086
aisd,synth_cells,43703
aisd,timed_endpoints,27476
aisd,wire_length_um,2.56244e+06
aisd_150,bench_bursts_per_s,67251
aisd_150,bench_cycles,33850
aisd_150,bench_latency_cycles,6439
aisd_150,bench_turnaround_cycles,6696
aisd_150,cell_area_um2,729469
aisd_150,core_area_um2,2.96923e+06
aisd_150,die_area_um2,3.04598e+06
aisd_150,excepted_endpoints,304
aisd_150,exceptions,14
aisd_150,hold_slack_ns,0.017705
aisd_150,max_delays_ns,6.667
aisd_150,period_ns,6.667
aisd_150,power_mw,64.8418
aisd_150,setup_slack_ns,0.293865
aisd_150,synth_cells,43703
aisd_150,timed_endpoints,27476
aisd_150,wire_length_um,2.56972e+06
aisd_150_flight,bench_bursts_per_s,67251
aisd_150_flight,bench_cycles,33850
aisd_150_flight,bench_latency_cycles,6439
aisd_150_flight,bench_turnaround_cycles,6696
aisd_150_flight,cell_area_um2,729910
aisd_150_flight,cells_changed,11
aisd_150_flight,core_area_um2,2.96923e+06
aisd_150_flight,die_area_um2,3.04598e+06
aisd_150_flight,excepted_endpoints,304
aisd_150_flight,exceptions,14
aisd_150_flight,hold_slack_ns,0.005889
aisd_150_flight,max_delays_ns,6.667
aisd_150_flight,period_ns,6.667
aisd_150_flight,power_mw,64.8449
aisd_150_flight,setup_slack_ns,0.293865
aisd_150_flight,synth_cells,47578
aisd_150_flight,timed_endpoints,27476
aisd_150_flight,wire_length_um,2.56961e+06
aisd_flight,bench_bursts_per_s,60264
aisd_flight,bench_cycles,33754
aisd_flight,bench_latency_cycles,6439
aisd_flight,bench_turnaround_cycles,6696
aisd_flight,cell_area_um2,727758
aisd_flight,cells_changed,4
aisd_flight,core_area_um2,2.96923e+06
aisd_flight,die_area_um2,3.04598e+06
aisd_flight,excepted_endpoints,304
aisd_flight,exceptions,14
aisd_flight,hold_slack_ns,0.026194
aisd_flight,max_delays_ns,7.44
aisd_flight,period_ns,7.44
aisd_flight,power_mw,58.1543
aisd_flight,setup_slack_ns,0.48901
aisd_flight,synth_cells,47701
aisd_flight,timed_endpoints,27476
aisd_flight,wire_length_um,2.56243e+06
