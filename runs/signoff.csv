name,figure,value
lfib,bench_desc_per_cycle,1.59
lfib,bench_first_pass_latency,11
lfib,bench_recirc_latency,8
lfib,cell_area_um2,7902.26
lfib,core_area_um2,43251.6
lfib,die_area_um2,44159
lfib,excepted_endpoints,530
lfib,exceptions,7
lfib,hold_slack_ns,0.001983
lfib,max_delays_ns,10.889
lfib,period_ns,0.889
lfib,power_mw,85.0723
lfib,setup_slack_ns,0.006342
lfib,synth_cells,36634
lfib,timed_endpoints,48970
lfib,wire_length_um,1.00683e+06
