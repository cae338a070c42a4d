name,figure,value
reelfoot_hqs,bench_cycles,54094
reelfoot_hqs,bench_grant_rate_mps,400
reelfoot_hqs,bench_idle_end_ns,46868.1
reelfoot_hqs,bench_idle_start_ns,26868.1
reelfoot_hqs,bench_linerate_grant_rate_mps,297.613
reelfoot_hqs,bench_onebank_grant_rate_mps,388.8
reelfoot_hqs,bench_workload_end_ns,52860.6
reelfoot_hqs,bench_workload_start_ns,22859.4
reelfoot_hqs,cell_area_um2,16597.1
reelfoot_hqs,core_area_um2,30041.1
reelfoot_hqs,die_area_um2,30811.5
reelfoot_hqs,excepted_endpoints,356
reelfoot_hqs,exceptions,12
reelfoot_hqs,hold_slack_ns,0.012021
reelfoot_hqs,max_delays_ns,1.25
reelfoot_hqs,period_ns,1.25
reelfoot_hqs,power_mw,49.5264
reelfoot_hqs,setup_slack_ns,0.040231
reelfoot_hqs,synth_cells,119146
reelfoot_hqs,timed_endpoints,77005
reelfoot_hqs,wire_length_um,1.03311e+06
reelfoot_hqs_eco,bench_cycles,53381
reelfoot_hqs_eco,bench_grant_rate_mps,400
reelfoot_hqs_eco,bench_idle_end_ns,46418.1
reelfoot_hqs_eco,bench_idle_start_ns,26418.1
reelfoot_hqs_eco,bench_onebank_grant_rate_mps,388.8
reelfoot_hqs_eco,bench_workload_end_ns,51989.4
reelfoot_hqs_eco,bench_workload_start_ns,21988.1
reelfoot_hqs_eco,cell_area_um2,10236.8
reelfoot_hqs_eco,core_area_um2,23185.5
reelfoot_hqs_eco,die_area_um2,23854.7
reelfoot_hqs_eco,excepted_endpoints,356
reelfoot_hqs_eco,exceptions,12
reelfoot_hqs_eco,hold_slack_ns,0.010409
reelfoot_hqs_eco,max_delays_ns,1.25
reelfoot_hqs_eco,period_ns,1.25
reelfoot_hqs_eco,power_mw,47.8672
reelfoot_hqs_eco,setup_slack_ns,0.022124
reelfoot_hqs_eco,synth_cells,65415
reelfoot_hqs_eco,timed_endpoints,52675
reelfoot_hqs_eco,wire_length_um,594062
