name,figure,value
aisrx,bench_hop_cycles,169125
aisrx,cell_area_um2,1.34699e+06
aisrx,core_area_um2,5.32525e+06
aisrx,die_area_um2,5.42458e+06
aisrx,excepted_endpoints,11137
aisrx,exceptions,8
aisrx,hold_slack_ns,0.049398
aisrx,max_delays_ns,66.5
aisrx,period_ns,13.02
aisrx,power_mw,163.504
aisrx,setup_slack_ns,0.043878
aisrx,synth_cells,145140
aisrx,timed_endpoints,72893
aisrx,wire_length_um,5.87365e+06
