name,figure,value
aisrx,bench_hop_cycles,164706
aisrx,cell_area_um2,1.22207e+06
aisrx,core_area_um2,5.32525e+06
aisrx,die_area_um2,5.42458e+06
aisrx,excepted_endpoints,9105
aisrx,exceptions,9
aisrx,hold_slack_ns,0.042304
aisrx,max_delays_ns,66.5
aisrx,period_ns,13.02
aisrx,power_mw,156.751
aisrx,setup_slack_ns,-0.612509
aisrx,synth_cells,131395
aisrx,timed_endpoints,53538
aisrx,wire_length_um,5.34416e+06
