name,figure,value
nsg,bench_band_step_latency,6
nsg,bench_idle_end_ns,110686
nsg,bench_idle_start_ns,107666
nsg,bench_load_end_ns,122365
nsg,bench_load_start_ns,111365
nsg,bench_mains_latency,8
nsg,bench_start_latency,10
nsg,bench_stream_msps,200
nsg,cell_area_um2,569834
nsg,core_area_um2,1.86052e+06
nsg,die_area_um2,1.9213e+06
nsg,excepted_endpoints,2221
nsg,exceptions,15
nsg,hold_slack_ns,0.019179
nsg,max_delays_ns,31
nsg,period_ns,10
nsg,power_mw,37.0148
nsg,setup_slack_ns,0.015462
nsg,synth_cells,38409
nsg,timed_endpoints,15144
nsg,wire_length_um,1.89871e+06
nsg_eco,bench_band_step_latency,6
nsg_eco,bench_idle_end_ns,110686
nsg_eco,bench_idle_start_ns,107666
nsg_eco,bench_load_end_ns,122365
nsg_eco,bench_load_start_ns,111365
nsg_eco,bench_mains_latency,8
nsg_eco,bench_start_latency,10
nsg_eco,bench_stream_msps,200
nsg_eco,cell_area_um2,570937
nsg_eco,core_area_um2,1.86052e+06
nsg_eco,die_area_um2,1.9213e+06
nsg_eco,eco_cells_changed,126
nsg_eco,excepted_endpoints,2221
nsg_eco,exceptions,15
nsg_eco,hold_slack_ns,0.019528
nsg_eco,max_delays_ns,31
nsg_eco,period_ns,10
nsg_eco,power_mw,37.0631
nsg_eco,setup_slack_ns,0.01524
nsg_eco,synth_cells,38607
nsg_eco,timed_endpoints,15144
nsg_eco,wire_length_um,1.90372e+06
