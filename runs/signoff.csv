name,figure,value
lfib,bench_desc_per_cycle,1.593
lfib,bench_first_pass_latency,10
lfib,bench_recirc_latency,8
lfib,cell_area_um2,8091.48
lfib,core_area_um2,43251.6
lfib,die_area_um2,44159
lfib,excepted_endpoints,530
lfib,exceptions,7
lfib,hold_slack_ns,0.000534
lfib,max_delays_ns,10.889
lfib,period_ns,0.889
lfib,power_mw,85.7954
lfib,setup_slack_ns,0.010823
lfib,synth_cells,36663
lfib,timed_endpoints,48890
lfib,wire_length_um,1.06976e+06
lfib_narrow,bench_desc_per_cycle,1.593
lfib_narrow,bench_first_pass_latency,10
lfib_narrow,bench_recirc_latency,8
lfib_narrow,cell_area_um2,8250.18
lfib_narrow,core_area_um2,41755.6
lfib_narrow,die_area_um2,42645.9
lfib_narrow,excepted_endpoints,530
lfib_narrow,exceptions,7
lfib_narrow,hold_slack_ns,0.005619
lfib_narrow,max_delays_ns,10.889
lfib_narrow,period_ns,0.889
lfib_narrow,power_mw,85.4771
lfib_narrow,setup_slack_ns,0.002306
lfib_narrow,synth_cells,36663
lfib_narrow,timed_endpoints,48890
lfib_narrow,wire_length_um,1.03911e+06
