name,figure,value
lfib,bench_desc_per_cycle,1.585
lfib,bench_first_pass_latency,11
lfib,bench_recirc_latency,8
lfib,cell_area_um2,8116.41
lfib,core_area_um2,43251.6
lfib,die_area_um2,44159
lfib,excepted_endpoints,530
lfib,exceptions,7
lfib,hold_slack_ns,0.003807
lfib,max_delays_ns,10.889
lfib,period_ns,0.889
lfib,power_mw,85.9199
lfib,setup_slack_ns,0.004457
lfib,synth_cells,36518
lfib,timed_endpoints,48890
lfib,wire_length_um,1.1401e+06
lfib_narrow,bench_desc_per_cycle,1.585
lfib_narrow,bench_first_pass_latency,11
lfib_narrow,bench_recirc_latency,8
lfib_narrow,cell_area_um2,8162.73
lfib_narrow,core_area_um2,41755.6
lfib_narrow,die_area_um2,42645.9
lfib_narrow,excepted_endpoints,530
lfib_narrow,exceptions,7
lfib_narrow,hold_slack_ns,0.006641
lfib_narrow,max_delays_ns,10.889
lfib_narrow,period_ns,0.889
lfib_narrow,power_mw,85.4554
lfib_narrow,setup_slack_ns,0.003212
lfib_narrow,synth_cells,36518
lfib_narrow,timed_endpoints,48890
lfib_narrow,wire_length_um,1.0798e+06
