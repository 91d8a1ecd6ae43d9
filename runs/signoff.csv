name,figure,value
dfb-base,bench_hop_cycles,4096
dfb-base,bench_latency_cycles,4668
dfb-base,cell_area_um2,1.36968e+06
dfb-base,core_area_um2,4.64818e+06
dfb-base,die_area_um2,4.68503e+06
dfb-base,excepted_endpoints,2717
dfb-base,exceptions,20
dfb-base,hold_slack_ns,0.078172
dfb-base,max_delays_ns,8
dfb-base,period_ns,8.138
dfb-base,power_mw,128.91
dfb-base,setup_slack_ns,0.404269
dfb-base,synth_cells,65799
dfb-base,timed_endpoints,52224
dfb-base,wire_length_um,4.07482e+06
dfb-narrow,bench_hop_cycles,4096
dfb-narrow,bench_latency_cycles,4668
dfb-narrow,cell_area_um2,1.36617e+06
dfb-narrow,core_area_um2,4.14882e+06
dfb-narrow,die_area_um2,4.1836e+06
dfb-narrow,excepted_endpoints,2717
dfb-narrow,exceptions,20
dfb-narrow,hold_slack_ns,0.067903
dfb-narrow,max_delays_ns,8
dfb-narrow,period_ns,8.138
dfb-narrow,power_mw,129.295
dfb-narrow,setup_slack_ns,0.366077
dfb-narrow,synth_cells,65799
dfb-narrow,timed_endpoints,52224
dfb-narrow,wire_length_um,4.23004e+06
