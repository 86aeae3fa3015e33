name,figure,value
dpe_channel,bench_channel_samples_per_cycle,1
dpe_channel,bench_cycles,38014
dpe_channel,bench_idle_end_ns,248648
dpe_channel,bench_idle_start_ns,48656.4
dpe_channel,bench_update_latency_cycles,21
dpe_channel,bench_workload_end_ns,194459
dpe_channel,bench_workload_start_ns,57937.9
dpe_channel,cell_area_um2,342085
dpe_channel,core_area_um2,939592
dpe_channel,die_area_um2,968623
dpe_channel,excepted_endpoints,6
dpe_channel,exceptions,8
dpe_channel,hold_slack_ns,0.014871
dpe_channel,max_delays_ns,48.333
dpe_channel,period_ns,8.333
dpe_channel,power_mw,36.8269
dpe_channel,setup_slack_ns,0.904635
dpe_channel,synth_cells,19824
dpe_channel,timed_endpoints,8711
dpe_channel,wire_length_um,1.0277e+06
elkins_dpe,bench_channel_samples_per_cycle,1
elkins_dpe,bench_cycles,38014
elkins_dpe,bench_idle_end_ns,248648
elkins_dpe,bench_idle_start_ns,48656.4
elkins_dpe,bench_update_latency_cycles,21
elkins_dpe,bench_workload_end_ns,194459
elkins_dpe,bench_workload_start_ns,57937.9
elkins_dpe,cell_area_um2,379190
elkins_dpe,core_area_um2,5.16386e+06
elkins_dpe,die_area_um2,5.2993e+06
elkins_dpe,excepted_endpoints,254
elkins_dpe,exceptions,20
elkins_dpe,hold_slack_ns,0.098872
elkins_dpe,max_delays_ns,81.666
elkins_dpe,period_ns,8.333
elkins_dpe,power_mw,199.144
elkins_dpe,setup_slack_ns,0.040137
elkins_dpe,synth_cells,18385
elkins_dpe,timed_endpoints,11164
elkins_dpe,wire_length_um,1.90842e+06
