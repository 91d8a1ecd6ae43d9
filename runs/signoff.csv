name,figure,value
dfb-base,bench_hop_cycles,4096
dfb-base,bench_latency_cycles,4668
dfb-base,cell_area_um2,1.35543e+06
dfb-base,core_area_um2,4.64818e+06
dfb-base,die_area_um2,4.68503e+06
dfb-base,excepted_endpoints,2717
dfb-base,exceptions,20
dfb-base,hold_slack_ns,0.082975
dfb-base,max_delays_ns,8
dfb-base,period_ns,8.138
dfb-base,power_mw,121.727
dfb-base,setup_slack_ns,0.546506
dfb-base,synth_cells,65799
dfb-base,timed_endpoints,52224
dfb-base,wire_length_um,4.05136e+06
dfb-narrow,bench_hop_cycles,4096
dfb-narrow,bench_latency_cycles,4668
dfb-narrow,cell_area_um2,1.35091e+06
dfb-narrow,core_area_um2,4.14882e+06
dfb-narrow,die_area_um2,4.1836e+06
dfb-narrow,excepted_endpoints,2717
dfb-narrow,exceptions,20
dfb-narrow,hold_slack_ns,0.101139
dfb-narrow,max_delays_ns,8
dfb-narrow,period_ns,8.138
dfb-narrow,power_mw,123.027
dfb-narrow,setup_slack_ns,0.543579
dfb-narrow,synth_cells,65799
dfb-narrow,timed_endpoints,52224
dfb-narrow,wire_length_um,4.195e+06
