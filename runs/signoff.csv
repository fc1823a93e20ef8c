name,figure,value
nsg,bench_band_step_latency,6
nsg,bench_idle_end_ns,110686
nsg,bench_idle_start_ns,107666
nsg,bench_load_end_ns,122365
nsg,bench_load_start_ns,111365
nsg,bench_mains_latency,8
nsg,bench_start_latency,10
nsg,bench_stream_msps,200
nsg,cell_area_um2,583397
nsg,core_area_um2,1.86052e+06
nsg,die_area_um2,1.9213e+06
nsg,excepted_endpoints,2221
nsg,exceptions,15
nsg,hold_slack_ns,0.031256
nsg,max_delays_ns,31
nsg,period_ns,10
nsg,power_mw,37.1115
nsg,setup_slack_ns,0.233034
nsg,spare_cells_added,637
nsg,synth_cells,38448
nsg,timed_endpoints,15327
nsg,wire_length_um,1.91363e+06
nsg_eco,bench_band_step_latency,6
nsg_eco,bench_idle_end_ns,110686
nsg_eco,bench_idle_start_ns,107666
nsg_eco,bench_load_end_ns,122365
nsg_eco,bench_load_start_ns,111365
nsg_eco,bench_mains_latency,8
nsg_eco,bench_start_latency,10
nsg_eco,bench_stream_msps,200
nsg_eco,cell_area_um2,584627
nsg_eco,core_area_um2,1.86052e+06
nsg_eco,die_area_um2,1.9213e+06
nsg_eco,eco_cells_changed,143
nsg_eco,excepted_endpoints,2221
nsg_eco,exceptions,15
nsg_eco,hold_slack_ns,0.030505
nsg_eco,max_delays_ns,31
nsg_eco,period_ns,10
nsg_eco,power_mw,37.1683
nsg_eco,setup_slack_ns,0.232593
nsg_eco,synth_cells,39027
nsg_eco,timed_endpoints,15327
nsg_eco,wire_length_um,1.91959e+06
nsg_s2,bench_band_step_latency,6
nsg_s2,bench_idle_end_ns,117726
nsg_s2,bench_idle_start_ns,114706
nsg_s2,bench_load_end_ns,129425
nsg_s2,bench_load_start_ns,118425
nsg_s2,bench_mains_latency,8
nsg_s2,bench_start_latency,12
nsg_s2,bench_stream_msps,200
nsg_s2,cell_area_um2,689305
nsg_s2,core_area_um2,2.19412e+06
nsg_s2,die_area_um2,2.2601e+06
nsg_s2,excepted_endpoints,2221
nsg_s2,exceptions,15
nsg_s2,hold_slack_ns,0.032259
nsg_s2,max_delays_ns,31
nsg_s2,period_ns,10
nsg_s2,power_mw,42.5874
nsg_s2,setup_slack_ns,0.276493
nsg_s2,spare_cells_added,688
nsg_s2,synth_cells,75983
nsg_s2,timed_endpoints,17259
nsg_s2,wire_length_um,2.27362e+06
nsg_s2_eco,bench_band_step_latency,6
nsg_s2_eco,bench_idle_end_ns,117726
nsg_s2_eco,bench_idle_start_ns,114706
nsg_s2_eco,bench_load_end_ns,129425
nsg_s2_eco,bench_load_start_ns,118425
nsg_s2_eco,bench_mains_latency,8
nsg_s2_eco,bench_start_latency,12
nsg_s2_eco,bench_stream_msps,200
nsg_s2_eco,cell_area_um2,691386
nsg_s2_eco,core_area_um2,2.19412e+06
nsg_s2_eco,die_area_um2,2.2601e+06
nsg_s2_eco,eco_cells_changed,247
nsg_s2_eco,excepted_endpoints,2221
nsg_s2_eco,exceptions,15
nsg_s2_eco,hold_slack_ns,0.032258
nsg_s2_eco,max_delays_ns,31
nsg_s2_eco,period_ns,10
nsg_s2_eco,power_mw,42.7031
nsg_s2_eco,setup_slack_ns,0.276177
nsg_s2_eco,synth_cells,76539
nsg_s2_eco,timed_endpoints,17259
nsg_s2_eco,wire_length_um,2.28568e+06
