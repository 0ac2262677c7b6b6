name,figure,value
lfib,bench_desc_per_cycle,1.559
lfib,bench_first_pass_latency,10
lfib,bench_recirc_latency,7
lfib,cell_area_um2,8724.85
lfib,core_area_um2,44676.8
lfib,die_area_um2,45597.6
lfib,excepted_endpoints,530
lfib,exceptions,7
lfib,hold_slack_ns,0.002133
lfib,max_delays_ns,10.889
lfib,period_ns,0.889
lfib,power_mw,84.1354
lfib,setup_slack_ns,0.006964
lfib,synth_cells,40260
lfib,timed_endpoints,53805
lfib,wire_length_um,1.14817e+06
