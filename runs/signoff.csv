name,figure,value
lfib,bench_desc_per_cycle,1.574
lfib,bench_first_pass_latency,11
lfib,bench_recirc_latency,7
lfib,cell_area_um2,8171.17
lfib,core_area_um2,43313.5
lfib,die_area_um2,44221.6
lfib,excepted_endpoints,530
lfib,exceptions,7
lfib,hold_slack_ns,0.002611
lfib,max_delays_ns,10.889
lfib,period_ns,0.889
lfib,power_mw,86.0269
lfib,setup_slack_ns,0.000214
lfib,synth_cells,36959
lfib,timed_endpoints,48890
lfib,wire_length_um,1.12296e+06
lfib_narrow,bench_desc_per_cycle,1.574
lfib_narrow,bench_first_pass_latency,11
lfib_narrow,bench_recirc_latency,7
lfib_narrow,cell_area_um2,8447.42
lfib_narrow,core_area_um2,41815.4
lfib_narrow,die_area_um2,42706.3
lfib_narrow,excepted_endpoints,530
lfib_narrow,exceptions,7
lfib_narrow,hold_slack_ns,0.006504
lfib_narrow,max_delays_ns,10.889
lfib_narrow,period_ns,0.889
lfib_narrow,power_mw,85.755
lfib_narrow,setup_slack_ns,0.008929
lfib_narrow,synth_cells,36959
lfib_narrow,timed_endpoints,48890
lfib_narrow,wire_length_um,1.06218e+06
