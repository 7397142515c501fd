name,figure,value
aisrx,bench_hop_cycles,165674
aisrx,cell_area_um2,1.39138e+06
aisrx,core_area_um2,5.32525e+06
aisrx,die_area_um2,5.42458e+06
aisrx,excepted_endpoints,13293
aisrx,exceptions,8
aisrx,hold_slack_ns,0.052082
aisrx,max_delays_ns,66.5
aisrx,period_ns,13.02
aisrx,power_mw,160.946
aisrx,setup_slack_ns,0.052967
aisrx,synth_cells,157874
aisrx,timed_endpoints,78896
aisrx,wire_length_um,5.80236e+06
