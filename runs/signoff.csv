name,figure,value
aisrx,bench_hop_cycles,164706
aisrx,cell_area_um2,1.17354e+06
aisrx,core_area_um2,5.32525e+06
aisrx,die_area_um2,5.42458e+06
aisrx,excepted_endpoints,9050
aisrx,exceptions,8
aisrx,hold_slack_ns,0.048738
aisrx,max_delays_ns,26.5
aisrx,period_ns,13.02
aisrx,power_mw,149.428
aisrx,setup_slack_ns,-2.66831
aisrx,synth_cells,128631
aisrx,timed_endpoints,49198
aisrx,wire_length_um,5.31525e+06
