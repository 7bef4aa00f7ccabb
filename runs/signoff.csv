name,figure,value
hist_channel,bench_cycles,72000
hist_channel,bench_dwell_latency_cycles,59
hist_channel,bench_events_per_cycle,4
hist_channel,bench_window_end_ns,581459
hist_channel,bench_window_start_ns,20505
hist_channel,cell_area_um2,408567
hist_channel,core_area_um2,1.93149e+06
hist_channel,die_area_um2,1.989e+06
hist_channel,excepted_endpoints,6254
hist_channel,exceptions,4
hist_channel,hold_slack_ns,0.048597
hist_channel,max_delays_ns,19.5
hist_channel,period_ns,8.51
hist_channel,power_mw,34.5661
hist_channel,setup_slack_ns,0.359453
hist_channel,synth_cells,20203
hist_channel,timed_endpoints,19732
hist_channel,wire_length_um,1.68431e+06
hist_channel_eco,bench_cycles,72000
hist_channel_eco,bench_dwell_latency_cycles,59
hist_channel_eco,bench_events_per_cycle,4
hist_channel_eco,bench_window_end_ns,581459
hist_channel_eco,bench_window_start_ns,20505
hist_channel_eco,cell_area_um2,433154
hist_channel_eco,core_area_um2,1.93149e+06
hist_channel_eco,die_area_um2,1.989e+06
hist_channel_eco,excepted_endpoints,6262
hist_channel_eco,exceptions,4
hist_channel_eco,hold_slack_ns,0.044579
hist_channel_eco,max_delays_ns,19.5
hist_channel_eco,period_ns,8.51
hist_channel_eco,power_mw,35.413
hist_channel_eco,setup_slack_ns,0.349869
hist_channel_eco,synth_cells,20203
hist_channel_eco,timed_endpoints,19736
hist_channel_eco,wire_length_um,1.73249e+06
wadi_hist,bench_cycles,72000
wadi_hist,bench_dwell_latency_cycles,59
wadi_hist,bench_events_per_cycle,4
wadi_hist,bench_window_end_ns,581459
wadi_hist,bench_window_start_ns,20505
wadi_hist,cell_area_um2,770273
wadi_hist,core_area_um2,1.18464e+07
wadi_hist,die_area_um2,1.19246e+07
wadi_hist,excepted_endpoints,2584
wadi_hist,exceptions,16
wadi_hist,hold_slack_ns,0.061327
wadi_hist,max_delays_ns,32.51
wadi_hist,period_ns,8.51
wadi_hist,power_mw,166.968
wadi_hist,setup_slack_ns,0.093102
wadi_hist,synth_cells,28726
wadi_hist,timed_endpoints,27054
wadi_hist,wire_length_um,4.50182e+06
wadi_hist_eco,bench_cycles,72000
wadi_hist_eco,bench_dwell_latency_cycles,59
wadi_hist_eco,bench_events_per_cycle,4
wadi_hist_eco,bench_window_end_ns,581459
wadi_hist_eco,bench_window_start_ns,20505
wadi_hist_eco,cell_area_um2,787805
wadi_hist_eco,core_area_um2,1.18464e+07
wadi_hist_eco,die_area_um2,1.19246e+07
wadi_hist_eco,excepted_endpoints,2584
wadi_hist_eco,exceptions,16
wadi_hist_eco,hold_slack_ns,0.056064
wadi_hist_eco,max_delays_ns,32.51
wadi_hist_eco,period_ns,8.51
wadi_hist_eco,power_mw,171.055
wadi_hist_eco,setup_slack_ns,0.063936
wadi_hist_eco,synth_cells,28726
wadi_hist_eco,timed_endpoints,27054
wadi_hist_eco,wire_length_um,4.52256e+06
