name,figure,value
nsg,bench_band_step_latency,6
nsg,bench_idle_end_ns,120306
nsg,bench_idle_start_ns,117286
nsg,bench_load_end_ns,132005
nsg,bench_load_start_ns,121005
nsg,bench_mains_latency,8
nsg,bench_start_latency,10
nsg,bench_stream_msps,200
nsg,cell_area_um2,569816
nsg,core_area_um2,1.86052e+06
nsg,die_area_um2,1.9213e+06
nsg,excepted_endpoints,2221
nsg,exceptions,15
nsg,hold_slack_ns,0.030308
nsg,max_delays_ns,31
nsg,period_ns,10
nsg,power_mw,37.0124
nsg,setup_slack_ns,0.015668
nsg,synth_cells,38409
nsg,timed_endpoints,15144
nsg,wire_length_um,1.89872e+06
