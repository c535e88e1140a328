name,figure,value
ibfb,bench_latency_cycles,19
ibfb,bench_slices_per_cycle,1
ibfb,cell_area_um2,134552
ibfb,core_area_um2,7.86105e+06
ibfb,die_area_um2,7.95482e+06
ibfb,excepted_endpoints,356
ibfb,exceptions,24
ibfb,hold_slack_ns,0.011644
ibfb,max_delays_ns,68.474
ibfb,period_ns,8.474
ibfb,power_mw,154.296
ibfb,setup_slack_ns,0.202701
ibfb,synth_cells,3048
ibfb,timed_endpoints,6965
ibfb,wire_length_um,1.18152e+06
ibfb_channel,bench_latency_cycles,19
ibfb_channel,bench_slices_per_cycle,1
ibfb_channel,cell_area_um2,606998
ibfb_channel,core_area_um2,1.52048e+06
ibfb_channel,die_area_um2,1.55888e+06
ibfb_channel,excepted_endpoints,8
ibfb_channel,exceptions,8
ibfb_channel,hold_slack_ns,0.009721
ibfb_channel,max_delays_ns,48.474
ibfb_channel,period_ns,8.474
ibfb_channel,power_mw,35.7105
ibfb_channel,setup_slack_ns,0.366553
ibfb_channel,synth_cells,32980
ibfb_channel,timed_endpoints,24302
ibfb_channel,wire_length_um,1.61882e+06
