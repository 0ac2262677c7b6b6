name,figure,value
lfib,bench_desc_per_cycle,1.574
lfib,bench_first_pass_latency,11
lfib,bench_recirc_latency,7
lfib,cell_area_um2,8485.78
lfib,core_area_um2,43933.2
lfib,die_area_um2,44847.1
lfib,excepted_endpoints,530
lfib,exceptions,7
lfib,hold_slack_ns,0.002224
lfib,max_delays_ns,10.889
lfib,period_ns,0.889
lfib,power_mw,86.8262
lfib,setup_slack_ns,0.003515
lfib,synth_cells,38875
lfib,timed_endpoints,50260
lfib,wire_length_um,1.16272e+06
lfib_narrow,bench_desc_per_cycle,1.574
lfib_narrow,bench_first_pass_latency,11
lfib_narrow,bench_recirc_latency,7
lfib_narrow,cell_area_um2,8624.64
lfib_narrow,core_area_um2,42351.6
lfib_narrow,die_area_um2,43247.6
lfib_narrow,excepted_endpoints,530
lfib_narrow,exceptions,7
lfib_narrow,hold_slack_ns,0.007132
lfib_narrow,max_delays_ns,10.889
lfib_narrow,period_ns,0.889
lfib_narrow,power_mw,86.4439
lfib_narrow,setup_slack_ns,0.002543
lfib_narrow,synth_cells,38875
lfib_narrow,timed_endpoints,50260
lfib_narrow,wire_length_um,1.07724e+06
