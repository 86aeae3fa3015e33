name,figure,value
dpe_channel,bench_channel_samples_per_cycle,1
dpe_channel,bench_cycles,24877
dpe_channel,bench_idle_end_ns,248648
dpe_channel,bench_idle_start_ns,48656.4
dpe_channel,bench_update_latency_cycles,21
dpe_channel,bench_workload_end_ns,187526
dpe_channel,bench_workload_start_ns,51031.3
dpe_channel,cell_area_um2,338983
dpe_channel,core_area_um2,941066
dpe_channel,die_area_um2,970125
dpe_channel,excepted_endpoints,6
dpe_channel,exceptions,8
dpe_channel,hold_slack_ns,0.045454
dpe_channel,max_delays_ns,48.333
dpe_channel,period_ns,8.333
dpe_channel,power_mw,36.1158
dpe_channel,setup_slack_ns,0.955332
dpe_channel,synth_cells,19716
dpe_channel,timed_endpoints,8624
dpe_channel,wire_length_um,1.02812e+06
elkins_dpe,bench_channel_samples_per_cycle,1
elkins_dpe,bench_cycles,24877
elkins_dpe,bench_idle_end_ns,248648
elkins_dpe,bench_idle_start_ns,48656.4
elkins_dpe,bench_update_latency_cycles,21
elkins_dpe,bench_workload_end_ns,187526
elkins_dpe,bench_workload_start_ns,51031.3
elkins_dpe,cell_area_um2,371803
elkins_dpe,core_area_um2,5.5534e+06
elkins_dpe,die_area_um2,5.69054e+06
elkins_dpe,excepted_endpoints,254
elkins_dpe,exceptions,20
elkins_dpe,hold_slack_ns,0.021721
elkins_dpe,max_delays_ns,81.666
elkins_dpe,period_ns,8.333
elkins_dpe,power_mw,196.517
elkins_dpe,setup_slack_ns,0.450072
elkins_dpe,synth_cells,18517
elkins_dpe,timed_endpoints,10826
elkins_dpe,wire_length_um,1.77897e+06
