name,figure,value
ibfb,bench_latency_cycles,19
ibfb,bench_slices_per_cycle,1
ibfb,cell_area_um2,142282
ibfb,core_area_um2,7.85845e+06
ibfb,die_area_um2,7.95482e+06
ibfb,excepted_endpoints,372
ibfb,exceptions,24
ibfb,hold_slack_ns,0.069679
ibfb,max_delays_ns,68.474
ibfb,period_ns,8.474
ibfb,power_mw,190.799
ibfb,setup_slack_ns,0.196506
ibfb,synth_cells,3137
ibfb,timed_endpoints,7093
ibfb,wire_length_um,1.22159e+06
ibfb_channel,bench_latency_cycles,12
ibfb_channel,bench_slices_per_cycle,1
ibfb_channel,cell_area_um2,607742
ibfb_channel,core_area_um2,1.52048e+06
ibfb_channel,die_area_um2,1.55888e+06
ibfb_channel,excepted_endpoints,8
ibfb_channel,exceptions,8
ibfb_channel,hold_slack_ns,0.036671
ibfb_channel,max_delays_ns,48.474
ibfb_channel,period_ns,8.474
ibfb_channel,power_mw,44.3514
ibfb_channel,setup_slack_ns,0.622858
ibfb_channel,synth_cells,32980
ibfb_channel,timed_endpoints,24302
ibfb_channel,wire_length_um,1.61969e+06
ibfb_channel_g128,bench_latency_cycles,12
ibfb_channel_g128,bench_slices_per_cycle,1
ibfb_channel_g128,cell_area_um2,608490
ibfb_channel_g128,core_area_um2,1.52048e+06
ibfb_channel_g128,die_area_um2,1.55888e+06
ibfb_channel_g128,excepted_endpoints,8
ibfb_channel_g128,exceptions,8
ibfb_channel_g128,hold_slack_ns,0.033563
ibfb_channel_g128,max_delays_ns,47.8125
ibfb_channel_g128,period_ns,7.8125
ibfb_channel_g128,power_mw,48.0559
ibfb_channel_g128,setup_slack_ns,0.336272
ibfb_channel_g128,synth_cells,32980
ibfb_channel_g128,timed_endpoints,24302
ibfb_channel_g128,wire_length_um,1.62604e+06
ibfb_g128,bench_latency_cycles,19
ibfb_g128,bench_slices_per_cycle,1
ibfb_g128,cell_area_um2,142742
ibfb_g128,core_area_um2,7.86105e+06
ibfb_g128,die_area_um2,7.95482e+06
ibfb_g128,excepted_endpoints,366
ibfb_g128,exceptions,24
ibfb_g128,hold_slack_ns,0.074554
ibfb_g128,max_delays_ns,67.8125
ibfb_g128,period_ns,7.8125
ibfb_g128,power_mw,207.589
ibfb_g128,setup_slack_ns,0.163391
ibfb_g128,synth_cells,3079
ibfb_g128,timed_endpoints,7010
ibfb_g128,wire_length_um,1.2186e+06
