name,figure,value
dfb-base,bench_hop_cycles,4096
dfb-base,bench_latency_cycles,4668
dfb-base,cell_area_um2,1.31039e+06
dfb-base,core_area_um2,4.53419e+06
dfb-base,die_area_um2,4.57058e+06
dfb-base,excepted_endpoints,2735
dfb-base,exceptions,20
dfb-base,hold_slack_ns,0.096245
dfb-base,max_delays_ns,8
dfb-base,period_ns,8.138
dfb-base,power_mw,104.027
dfb-base,setup_slack_ns,0.810013
dfb-base,synth_cells,55984
dfb-base,timed_endpoints,53422
dfb-base,wire_length_um,3.79393e+06
dfb-fast-base,bench_hop_cycles,4096
dfb-fast-base,bench_latency_cycles,4668
dfb-fast-base,cell_area_um2,1.31039e+06
dfb-fast-base,core_area_um2,4.53419e+06
dfb-fast-base,die_area_um2,4.57058e+06
dfb-fast-base,excepted_endpoints,2735
dfb-fast-base,exceptions,20
dfb-fast-base,hold_slack_ns,0.096245
dfb-fast-base,max_delays_ns,15.398
dfb-fast-base,period_ns,7.398
dfb-fast-base,power_mw,114.198
dfb-fast-base,setup_slack_ns,0.070012
dfb-fast-base,synth_cells,55984
dfb-fast-base,timed_endpoints,53422
dfb-fast-base,wire_length_um,3.79393e+06
dfb-fast-narrow,bench_hop_cycles,4096
dfb-fast-narrow,bench_latency_cycles,4668
dfb-fast-narrow,cell_area_um2,1.31509e+06
dfb-fast-narrow,core_area_um2,4.04708e+06
dfb-fast-narrow,die_area_um2,4.08143e+06
dfb-fast-narrow,excepted_endpoints,2735
dfb-fast-narrow,exceptions,20
dfb-fast-narrow,hold_slack_ns,0.097192
dfb-fast-narrow,max_delays_ns,15.398
dfb-fast-narrow,period_ns,7.398
dfb-fast-narrow,power_mw,115.269
dfb-fast-narrow,setup_slack_ns,0.163323
dfb-fast-narrow,synth_cells,55984
dfb-fast-narrow,timed_endpoints,53422
dfb-fast-narrow,wire_length_um,4.00381e+06
dfb-narrow,bench_hop_cycles,4096
dfb-narrow,bench_latency_cycles,4668
dfb-narrow,cell_area_um2,1.31509e+06
dfb-narrow,core_area_um2,4.04708e+06
dfb-narrow,die_area_um2,4.08143e+06
dfb-narrow,excepted_endpoints,2735
dfb-narrow,exceptions,20
dfb-narrow,hold_slack_ns,0.097192
dfb-narrow,max_delays_ns,8
dfb-narrow,period_ns,8.138
dfb-narrow,power_mw,104.98
dfb-narrow,setup_slack_ns,0.903321
dfb-narrow,synth_cells,55984
dfb-narrow,timed_endpoints,53422
dfb-narrow,wire_length_um,4.00381e+06
