name,figure,value
cirt,bench_latency_cycles,194
cirt,bench_update_cycles,72
cirt,cell_area_um2,1.64466e+06
cirt,core_area_um2,6.10515e+06
cirt,die_area_um2,1.02184e+07
cirt,excepted_endpoints,952
cirt,exceptions,16
cirt,hold_slack_ns,0.051823
cirt,max_delays_ns,8.68
cirt,period_ns,8.68
cirt,power_mw,60.4271
cirt,setup_slack_ns,0.047574
cirt,synth_cells,87547
cirt,timed_endpoints,67786
cirt,wire_length_um,6.73697e+06
