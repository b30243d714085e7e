name,figure,value
aisd,bench_bursts_per_s,60264
aisd,bench_cycles,33754
aisd,bench_latency_cycles,6439
aisd,bench_turnaround_cycles,6696
aisd,cell_area_um2,748964
aisd,core_area_um2,2.96923e+06
aisd,die_area_um2,3.04598e+06
aisd,excepted_endpoints,312
aisd,exceptions,14
aisd,hold_slack_ns,0.037044
aisd,max_delays_ns,7.44
aisd,period_ns,7.44
aisd,power_mw,58.2805
aisd,setup_slack_ns,0.611284
aisd,synth_cells,43609
aisd,timed_endpoints,27362
aisd,wire_length_um,2.58852e+06
aisd_150,bench_bursts_per_s,67251
aisd_150,bench_cycles,33850
aisd_150,bench_latency_cycles,6439
aisd_150,bench_turnaround_cycles,6696
aisd_150,cell_area_um2,750859
aisd_150,core_area_um2,2.96923e+06
aisd_150,die_area_um2,3.04598e+06
aisd_150,excepted_endpoints,312
aisd_150,exceptions,14
aisd_150,hold_slack_ns,0.021914
aisd_150,max_delays_ns,6.667
aisd_150,period_ns,6.667
aisd_150,power_mw,64.7798
aisd_150,setup_slack_ns,0.333625
aisd_150,synth_cells,43609
aisd_150,timed_endpoints,27362
aisd_150,wire_length_um,2.58565e+06
aisd_150_flight,bench_bursts_per_s,67251
aisd_150_flight,bench_cycles,33850
aisd_150_flight,bench_latency_cycles,6439
aisd_150_flight,bench_turnaround_cycles,6696
aisd_150_flight,cell_area_um2,751733
aisd_150_flight,cells_changed,42
aisd_150_flight,core_area_um2,2.96923e+06
aisd_150_flight,die_area_um2,3.04598e+06
aisd_150_flight,excepted_endpoints,312
aisd_150_flight,exceptions,14
aisd_150_flight,hold_slack_ns,0.035007
aisd_150_flight,max_delays_ns,6.667
aisd_150_flight,period_ns,6.667
aisd_150_flight,power_mw,64.7859
aisd_150_flight,setup_slack_ns,0.312964
aisd_150_flight,synth_cells,47787
aisd_150_flight,timed_endpoints,27362
aisd_150_flight,wire_length_um,2.58633e+06
aisd_2e,bench_bursts_per_s,40210
aisd_2e,bench_cycles,47136
aisd_2e,bench_latency_cycles,6439
aisd_2e,bench_turnaround_cycles,6696
aisd_2e,cell_area_um2,512595
aisd_2e,core_area_um2,1.99671e+06
aisd_2e,die_area_um2,2.05974e+06
aisd_2e,excepted_endpoints,312
aisd_2e,exceptions,14
aisd_2e,hold_slack_ns,0.011267
aisd_2e,max_delays_ns,7.44
aisd_2e,period_ns,7.44
aisd_2e,power_mw,42.7283
aisd_2e,setup_slack_ns,0.635413
aisd_2e,synth_cells,29648
aisd_2e,timed_endpoints,19166
aisd_2e,wire_length_um,1.73508e+06
aisd_2e_flight,bench_bursts_per_s,40210
aisd_2e_flight,bench_cycles,47136
aisd_2e_flight,bench_latency_cycles,6439
aisd_2e_flight,bench_turnaround_cycles,6696
aisd_2e_flight,cell_area_um2,513492
aisd_2e_flight,cells_changed,51
aisd_2e_flight,core_area_um2,1.99671e+06
aisd_2e_flight,die_area_um2,2.05974e+06
aisd_2e_flight,excepted_endpoints,312
aisd_2e_flight,exceptions,14
aisd_2e_flight,hold_slack_ns,0.035164
aisd_2e_flight,max_delays_ns,7.44
aisd_2e_flight,period_ns,7.44
aisd_2e_flight,power_mw,42.7368
aisd_2e_flight,setup_slack_ns,0.634424
aisd_2e_flight,synth_cells,32432
aisd_2e_flight,timed_endpoints,19166
aisd_2e_flight,wire_length_um,1.7357e+06
aisd_flight,bench_bursts_per_s,60264
aisd_flight,bench_cycles,33754
aisd_flight,bench_latency_cycles,6439
aisd_flight,bench_turnaround_cycles,6696
aisd_flight,cell_area_um2,749975
aisd_flight,cells_changed,56
aisd_flight,core_area_um2,2.96923e+06
aisd_flight,die_area_um2,3.04598e+06
aisd_flight,excepted_endpoints,312
aisd_flight,exceptions,14
aisd_flight,hold_slack_ns,0.035287
aisd_flight,max_delays_ns,7.44
aisd_flight,period_ns,7.44
aisd_flight,power_mw,58.2896
aisd_flight,setup_slack_ns,0.593021
aisd_flight,synth_cells,47842
aisd_flight,timed_endpoints,27362
aisd_flight,wire_length_um,2.58815e+06
