name,figure,value
ibfb,bench_latency_cycles,19
ibfb,bench_slices_per_cycle,1
ibfb,cell_area_um2,136247
ibfb,core_area_um2,7.86105e+06
ibfb,die_area_um2,7.95482e+06
ibfb,excepted_endpoints,356
ibfb,exceptions,24
ibfb,hold_slack_ns,0.020481
ibfb,max_delays_ns,68.474
ibfb,period_ns,8.474
ibfb,power_mw,154.816
ibfb,setup_slack_ns,0.139888
ibfb,synth_cells,3026
ibfb,timed_endpoints,6968
ibfb,wire_length_um,1.17541e+06
ibfb_channel,bench_latency_cycles,19
ibfb_channel,bench_slices_per_cycle,1
ibfb_channel,cell_area_um2,607788
ibfb_channel,core_area_um2,1.52048e+06
ibfb_channel,die_area_um2,1.55888e+06
ibfb_channel,excepted_endpoints,8
ibfb_channel,exceptions,8
ibfb_channel,hold_slack_ns,0.059879
ibfb_channel,max_delays_ns,48.474
ibfb_channel,period_ns,8.474
ibfb_channel,power_mw,35.7307
ibfb_channel,setup_slack_ns,0.219637
ibfb_channel,synth_cells,32980
ibfb_channel,timed_endpoints,24302
ibfb_channel,wire_length_um,1.62002e+06
