name,figure,value
hist_channel,bench_cycles,71002
hist_channel,cell_area_um2,405498
hist_channel,core_area_um2,1.93149e+06
hist_channel,die_area_um2,1.989e+06
hist_channel,excepted_endpoints,6254
hist_channel,exceptions,4
hist_channel,hold_slack_ns,0.052475
hist_channel,max_delays_ns,19.5
hist_channel,period_ns,8.51
hist_channel,power_mw,34.3353
hist_channel,setup_slack_ns,0.659442
hist_channel,synth_cells,19894
hist_channel,timed_endpoints,22890
hist_channel,wire_length_um,1.66111e+06
hist_channel_eco,bench_cycles,71002
hist_channel_eco,cell_area_um2,427982
hist_channel_eco,core_area_um2,1.93149e+06
hist_channel_eco,die_area_um2,1.989e+06
hist_channel_eco,excepted_endpoints,6254
hist_channel_eco,exceptions,4
hist_channel_eco,hold_slack_ns,0.042103
hist_channel_eco,max_delays_ns,19.5
hist_channel_eco,period_ns,8.51
hist_channel_eco,power_mw,35.1414
hist_channel_eco,setup_slack_ns,0.409285
hist_channel_eco,synth_cells,19894
hist_channel_eco,timed_endpoints,22890
hist_channel_eco,wire_length_um,1.69876e+06
wadi_hist,bench_cycles,72000
wadi_hist,bench_dwell_latency_cycles,59
wadi_hist,bench_events_per_cycle,4
wadi_hist,bench_window_end_ns,581459
wadi_hist,bench_window_start_ns,20505
wadi_hist,cell_area_um2,788491
wadi_hist,core_area_um2,1.18464e+07
wadi_hist,die_area_um2,1.19246e+07
wadi_hist,excepted_endpoints,3899
wadi_hist,exceptions,17
wadi_hist,hold_slack_ns,0.060862
wadi_hist,max_delays_ns,72.51
wadi_hist,period_ns,8.51
wadi_hist,power_mw,165.314
wadi_hist,setup_slack_ns,0.059974
wadi_hist,synth_cells,29190
wadi_hist,timed_endpoints,32926
wadi_hist,wire_length_um,4.57953e+06
wadi_hist_eco,bench_cycles,72000
wadi_hist_eco,bench_dwell_latency_cycles,59
wadi_hist_eco,bench_events_per_cycle,4
wadi_hist_eco,bench_window_end_ns,581459
wadi_hist_eco,bench_window_start_ns,20505
wadi_hist_eco,cell_area_um2,803598
wadi_hist_eco,core_area_um2,1.18464e+07
wadi_hist_eco,die_area_um2,1.19246e+07
wadi_hist_eco,excepted_endpoints,3899
wadi_hist_eco,exceptions,17
wadi_hist_eco,hold_slack_ns,0.06071
wadi_hist_eco,max_delays_ns,72.51
wadi_hist_eco,period_ns,8.51
wadi_hist_eco,power_mw,169.143
wadi_hist_eco,setup_slack_ns,0.063633
wadi_hist_eco,synth_cells,29190
wadi_hist_eco,timed_endpoints,32926
wadi_hist_eco,wire_length_um,4.60165e+06
