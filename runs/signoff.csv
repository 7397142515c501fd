name,figure,value
aisrx,bench_hop_cycles,164706
aisrx,cell_area_um2,1.16638e+06
aisrx,core_area_um2,5.32525e+06
aisrx,die_area_um2,5.42458e+06
aisrx,excepted_endpoints,9055
aisrx,exceptions,9
aisrx,hold_slack_ns,0.0071
aisrx,max_delays_ns,66.5
aisrx,period_ns,13.02
aisrx,power_mw,150.971
aisrx,setup_slack_ns,-0.011358
aisrx,synth_cells,128631
aisrx,timed_endpoints,49198
aisrx,wire_length_um,5.27763e+06
