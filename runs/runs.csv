run,commit,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,area um2,note
001,working copy before 315c8cf,synth,,,,,,967767,170088 instances against 36000; standard-cell area
002,working copy before 315c8cf,place (resize),0.24,0.00,0.04,,,3681160,DPL-0033 taps inside keep-outs; core undersized (49.6%); ideal clocks; area with macros
003,working copy before 315c8cf,place,0.78,0.00,0.04,,,3694219,check_floorplan passes; early PARTIAL with sdc passing; ideal clocks; area with macros
004,2f688ae,place,0.06,0.00,0.04,,,3634963,CI dry run in a clean clone; worst paths are channelizer inputs into capture registers; ideal clocks; area with macros
005,9099b0a RTL; scripts 2547dbe to 1d1f1c2,detailed route (stopped in round 2),-3.70,-251.76,-1.19,23304,84071,3672684,scan stitched; CTS +0.376 ns setup and +0.048 ns hold after repair; clk insertion 6.05 ns mean; WNS at global routing without repair; 84071 router violations after two rounds; area is standard cells after the tree plus macros
005b,9099b0a RTL; 340360d,detailed route round 0 and GDS,-2.59,,-1.50,23304,35189,3672684,run 005 routed to one round in a separate work tree and signed off without the function checks: 52274 router violations and 35189 DRC in sign-off; setup -2.76 ns in shift; power 152.5 mW estimate; IR 0.35%
006,58e3435,global route (stopped at DPL-0036),-1.75,-20.64,0.04,837,,,ABC with Booth multipliers: 119741 instances; freeze outline with channel A 321 um and row M gaps 150 um; WNS and hold after the tree; placement -0.79 ns on ripple-carry adders
007,d934c44,global route (stopped at GRT-0232),-1.33,,0.05,745,,,Kogge-Stone carry map: 128631 instances; placement +0.48 ns; tree +0.12 ns; global-route WNS after 63 minutes of repair; antenna repair reroute stopped the stage
008,9e83e51 and 9d6c8b4 from run 007's tree database (d934c44),GDS and full sign-off,-1.150,-15.92,-0.013,745,523,5181754,run 007 routed: global-route repair capped (-1.696 ns); six rounds of detailed routing at 12 threads (66672 to 524 violations); WNS is the lockup latch scan pin; sign-off FAIL with 19 checks passing (size rtl routing antenna drc lvs slack clocks electrical record fail); area with macros
009,1fc8d88 tree on run 007's placement,global route,-0.671,-37.93,0.051,747,,,new clock trees: clk skew 0.59 ns and aclk within 0.05 ns of clk at ss; 377 hold buffers at the tree; tree stage +0.339 ns
010,f9aade6 to placement; 183dc0a tree; b588654 routing,GDS and full sign-off,0.143,0.00,-0.048,758,267,5181754,make signoff on an empty build folder; twelve rounds of detailed routing (57629 to 267 violations); flow extraction; sign-off OPEN with 20 checks passing (size rtl routing antenna drc lvs slack clocks electrical open); area with macros
011,8c22b6d tree on run 010's placement,clock tree,0.339,0.00,0.021,,,,clock pins over 150 ps at typical (flow RC) 33 to 3; 57 pin buffers; clk skew 0.878 ns at ss
012,477efdb synthesis; 3d5a374 floorplan; 02aca5c tree; f12a0b9 global route,global route (stopped in antenna repair),-1.459,-410.1,,191,,,131404 instances; placement -0.085 ns; tree clk mean 4.303 ns skew 0.721 ns at ss; 144 hold buffers; repair after global routing on the uncorrected estimate made no gain; stage stopped in the antenna reroute
013,933b94e floorplan; 9dcff93 global route; 1d152a5 detailed route,detailed route (round 13; stopped in the antenna reroute),0.027,0.00,0.043,100,0,,90 um row S gaps; global-route figures on corrected parasitics; placement -0.038 ns; fails sign-off's tap rule (channel rows without taps)
014,f306172 floorplan,placement,0.228,0.00,0.056,,,,channel rows cut back; sign-off early passes; floorplan check and scan flush pass
015,f0d1ee6,GDS and full sign-off,0.122,0.00,0.027,130,0,5113210,make all signoff on an empty build folder; 131404 instances; tree clk mean 4.297 ns skew 0.657 ns at ss; global route -0.335 ns on corrected parasitics; 0 violations after 17 rounds and three antenna rounds; ECO 80 resized 49 added (-0.531 to +0.122 ns); correlation 460 of 500; margins pass; sign-off func setup -0.221 ns and 3186 slew pins open; area with macros
016,ECO code of the recording commit on run 015 route,ECO (not finished),,,,,,,ECO rerun five times on run 015 detailed route: kit extraction reads -1.117 ns before repair (platform rules -0.531); constant split 265 nets; 16 clock and 67 SRAM output buffers; repair_design; attempt d -0.181 ns after sizing then 2 markers after 29 rounds and a repair_antennas segfault; attempt e at round 27 with 172 markers at the stop; no sign-off
017,e9d9bef to placement; 0eb0cab tree on,ECO (stopped by its own check),-0.512,-13.969,0.012,124,0,,make gds on an empty build folder; constants split at placement (247 nets); last H-tree level cut before global routing; routed before ECO on the kit extraction 398 slew pins; ECO clock buffers took setup to -1.098 ns and hold to -0.156 ns and the stage stopped; no GDS and no sign-off
018,eb90f9b (ECO stopped by hand; the route before the ECO taken to GDS),GDS and full sign-off (route before the ECO),-0.203,-3.114,-0.017,131,0,5113211,make all signoff RECORD=1 on an empty build folder; 131404 instances; tree clk mean 4.308 ns skew 0.885 ns at ss; global route -0.125 ns; 0 violations after 12 rounds and two antenna rounds (1 h 30 min); ECO before -0.616 ns on the kit extraction and -0.705 ns after its design-rule repair and sizing so stopped by hand; routed clk skew 1.609 ns; correlation 499 of 500; margins fail; sign-off func setup -0.613 ns on 50 endpoints and 310 slew and 65 capacitance pins open and clocks port skew 0.552 ns failed; area with macros
018t,eb90f9b with the decoder exclusion test registered (RTL change; not committed),global route,-0.777,-3.610,0.032,139,,,trial beside run 018 on its own build; function checks pass (hop 164707 cycles); placement -0.365 ns (one FFT endpoint); tree +0.119 ns; global route +0.056 ns at the end of setup repair and -0.777 ns after hold and antenna repair on lane 1 radix-4 c_sum to sum_low (12.8 ns data path launched 0.49 ns late); decoder paths gone from the worst list; not committed
019g,163d751 from the global-route stage on run 018's build (tree and earlier stages of eb90f9b),global route,0.059,0.000,0.013,166,,,clock branch balance on the first global route: 24 of 32 branches behind chains of 53 clkbuf_2 stages and 7 at aclk's root; clk branch means 4.631 to 5.852 ns before and 5.079 to 5.917 ns after at ss on the global-route estimate; 3 hold buffers; 2 antenna nets left; run 018 at this stage -0.125 ns and hold -0.025 ns
019,163d751 from the global-route stage on run 018's build (tree and earlier stages of eb90f9b); ECO stopped by hand,GDS and sign-off by group (timing layout logic; the route before the ECO),-0.059,-0.059,0.030,166,0,,clock branch balance at global routing (setup +0.059 ns hold +0.013 ns at the stage end); detailed route 0 violations after 14 rounds and two antenna rounds (1 h 45 min); ECO before -0.137 ns on the kit extraction and -0.581 ns after its design-rule repair and sizing so stopped by hand; routed clk 4.734 to 5.823 ns skew 1.089 ns; sign-off func setup -0.136 ns on 7 endpoints; clocks all items pass (port skew 0.177 ns); electrical 307 slew and 62 capacitance pins open; not a whole sign-off
020a,ECO in two rounds (first form: design repair on the extracted route) on run 019's route (163d751),ECO design round (failed its verdict),-7.629,-278.280,0.006,,0,,run 019's build from the route; design round: 69 macro buffers and repair_design on the extracted route (88 resized and 290 added); routed to 0 violations in 26 min; antenna 59 then 4 3 2 after three rounds; extracted after: setup -7.629 ns (repeaters sized for wires of no length now driving the whole wire) 270 slew and 106 capacitance pins (307 and 62 before); verdict failed on 2 antenna nets and the capacitance count
020b,ECO design round on the global route's estimate with margins 30 and 25 percent,ECO design round (stopped by hand),,,,,,,6607 cells resized and 1043 added; detailed routing 47019 then 15662 and 13851 violations after three iterations; stopped as too large a change for an ECO
020c,ECO design round on the global route's estimate with margins 15 and 10 percent,ECO design round (stopped by the router),,,,,,,150 cells resized and 243 added (69 macro buffers 156 repair buffers 18 ties); 43 pins over the slew limit on the estimate after the repair (29 on clock nets); routed to 0 violations in 19 min; 63 antenna nets; antenna round swapped 30 gates and added 137 diodes and its routing stopped with DRT-0206 (swapped cells' nets kept wires that no longer reached their pins)
021g,2c958c3 first edit only (tree buffers moved across the middle macro row) on run 019's build,global route,-0.023,-0.131,0.051,142,,,tree stage and global-route stage again; 10 H-tree buffers moved; balance target 5.243 ns and branch means 5.075 to 5.603 ns; 10 clock pins over 0.5 ns on the stage's estimate (worst 0.660 ns); detailed routing stopped by hand after iteration 1
022g,2c958c3 (tree buffers moved and far last-level loads reassigned) on run 019's build,global route,-0.009,-0.009,0.026,162,,,10 H-tree buffers and 8 loads moved; balance target 5.154 ns with 12 delay stages; branch means 5.078 to 5.472 ns; 3 clock pins over 0.5 ns on the stage's estimate (worst 0.511 ns on clknet_1_0_0_clk); detailed routing stopped by hand in iteration 0
020d,ECO design round as 020c with the swapped cells' nets unrouted,ECO design round (stopped by the router),,,,,,,150 cells resized and 243 added; routed to 0 violations in 20 min; 63 antenna nets; antenna round swapped 30 gates and unrouted their 60 nets; its routing stopped with DRT-0206 in iteration 3 on the same pin as 020c; gate swap taken out afterwards (plain antenna loop not run on this form)
020e,ad966ad ECO design round (committed form) on run 019's route,ECO design round (stopped by the router),,,,,,,154 cells resized (4 leftover drivers) and 243 added; routed to 0 violations in 16 min; 64 antenna nets; repair_antennas added 187 diodes and the router stopped with DRT-0352 (congested guides; the ECO's repair_antennas runs without -allow_congestion)
020f,3a16698 ECO design round on run 019's route,ECO design round (verdict failed),-2.006,-31.345,0.009,,0,,154 cells resized and 243 added (32 of them delay cells); routed to 0 violations; three antenna rounds to 0 antenna nets; slew pins 307 to 164 and capacitance pins 62 to 64 (scratch-bank dout1: their buffers 180 to 200 um away); failed on the capacitance count
023,run 022's global route (2c958c3) routed; ECO at a92f06f (timing round by hand on the failed design round),ECO timing round (verdict failed),-0.896,-20.411,0.051,,0,,"routed before the ECO: setup -0.469 ns and hold -0.019 ns on the kit's extraction; 345 slew pins; 64 capacitance pins; no clock net over 0.5 ns; design round: 146 resized and 248 added; slew pins to 83; capacitance pins to 66; one antenna net left after three rounds; the design round failed its verdict; the timing round by hand after it: setup -1.871 to -0.896 ns, slew pins 83 to 76, capacitance pins 66 to 64, antenna nets 1 to 0; failed its verdict against the ECO's start"
024g,1ba2083's floorplan with flow/clock_edit.tcl as before 161a894; empty build folder,global route,-0.182,-2.480,0.019,211,,,64 read-data buffers in two bands; floorplan check passes; placed setup -0.022 ns; tree balance 5.649 ns with 75 delay stages (one last-level load sent 835.7 um away; bounded in 161a894 after this run); not routed
023b,8ff744d ECO design round on run 023's route,ECO design round (verdict failed),-1.401,-40.410,-0.017,,0,,"design repair held to the 222 nets over a limit on the kit's extraction; 49 resized and 135 repair buffers added (run 023's round: 146 and 160); slew pins 345 to 55; capacitance pins 64 to 66 (no band on this route); antenna nets 0 after three rounds; a resized nand3 moved 29 um and its input net was rerouted from 9 um to 354 um"
025,213c517 (run 024's placement; tree again for 161a894); ECO at f2ce69d,ECO timing round (verdict passed),-0.353,-6.918,0.045,183,0,,"global-route stage end +0.062 ns; routed before the ECO on the kit's extraction: setup -0.507 ns, hold +0.004 ns at ff, 278 slew pins on 60 nets (3 clock nets), 0 capacitance pins; design round (passed): 42 resized, 71 added, slew pins to 19, setup -0.778 ns; timing round (passed): 65 resized, 16 added, setup -0.353 ns; finishing and sign-off not ended at the session's stop"
026t,working copy of the global-route stage (last design repair at the stage's end) on run 025's tree,global route,-0.705,-18.970,0.014,,,,"last repair: 115 resized, 119 buffers in 110 nets; 31 slew pins at the stage's end; setup +0.062 to -0.705 ns with no setup repair after it; not committed, not routed"
027,4caed2b (empty build folder); ECO timing round on the design round's failed database by hand; sign-off at fb31784,"sign-off (SIGNOFF FAIL: equiv undecided, rtl; electrical open)",0.004,0.000,0.035,408,0,,"decoder carrier turns over 64/256/512 samples; band buffers on the supplies; placed +0.243 ns, tree +0.137 ns, global-route stage -0.084 ns (hold -0.039 ns); route 0 violations in 1,984 s; kit extraction before the ECO -0.491 ns (hold -0.032 ns at ff), 299 slew pins, 0 capacitance; design round 42 resized, 79 added, 15 removed, slew 73, capacitance 1 (verdict failed on dout1[14] of spectrum bank 1); timing round 95 resized, 34 added, setup +0.004 ns, hold +0.035 ns at ff; sign-off slack passes every item (func setup +0.0037 ns at ss); correlation 494 of 500 within 0.4 ns; margins fail"
028,2f8ef98 (run 027's tree; synthesis held with make -o); fitted RC at global routing and in the ECO,sign-off timing group,-0.051,-0.224,0.042,,0,,"global-route stage -0.108 ns (hold +0.051 ns); route before the ECO -0.298 ns on the kit's extraction, 282 slew and 2 capacitance pins; design round -0.537 ns, 65 slew, 0 capacitance (verdict passed); timing round -0.051 ns, hold +0.042 ns at ff; sign-off slack func setup -0.0506 ns on 10 endpoints; 67 slew pins at ss, 9 at tt; correlation 499 of 500, median -0.051 ns; margins fail"
029,c95f222 (empty build folder); ECO timing round on the design round's failed database by hand; sign-off at 26de9b6 and 220e3e8,sign-off (SIGNOFF OPEN: electrical open),0.044,0.000,0.049,437,0,,"overlap mend: lattice-half carrier correction, preamble-waveform timing, canceller location of start and carrier; 145149 instances; placed +0.461 ns, tree +0.272 ns, global-route stage +0.052 ns (hold -0.215 ns on one scan path); route 0 violations in 1 h 29 min beside a CI run; kit extraction before the ECO -0.294 ns (hold -0.058 ns at ff), 323 slew pins, 0 capacitance; design round 36 resized, 66 added, 22 removed, slew 79, capacitance 2 (verdict failed); timing round 49 resized, 10 added, setup +0.044 ns, hold +0.049 ns at ff; sign-off slack passes every item (func setup +0.0439 ns at ss); first sign-off FAIL on stale equiv and rtl rows, unlisted ff electrical items and the record; correlation 500 of 500, median -0.022 ns; margins fail as optimistic only"
030,02f8615 (empty build folder; four earlier starts stopped on timing in the new canceller logic),global route (stopped in its repair),-1.994,-614.900,,18456,,,"sidelobe mend: lattice shifts of 8 and 16 samples, retry of the next candidate on a failed start flag, five taken candidates, shared trial pass with unsaturated powers, amplitude from the turned halves; 168624 instances (count_cells.py); utilization 40.1% (34.9% in run 029); channel A 36.3% (23.8% in run 029); placed -0.429 ns (gain_delay to the record exponent), tree +0.190 ns; global route 18,456 gcells of overflow, most on canceller and decoder nets in channel A's east half; stage repair from -5.034 to -1.994 ns on 908 endpoints when stopped; not routed, not signed off"
031,3f5c1b6 (empty build folder; four trial starts before it from run 030's or this synthesis and three after it),global route,-2.504,-60.783,-0.623,7111,,,"one shared trial correlator, trial powers on the amplitude multiplier, decoder counted with channel A; 159258 instances (count_cells.py); utilization 38.1%; placed -0.091 ns, tree +0.186 ns; first global route 6,624 gcells of overflow (57.8% of resources used, 60.1% in run 030), second 7,111; stage repair to -1.808 ns, then 3,529 antenna diodes; trials without the placer's buffers (-12.594 ns placed) and in routability mode (-8.900 ns placed) stopped; placer regions stopped with GPL-0301; channel A at 440 and 480 um: 6,078 and 11,832 gcells on the first route; not routed, not signed off"
032,156257e (empty build folder; two trial starts and a placement with regions stopped before it),global route (first route; stopped),,,,16387,,,"RTL at 1104bc6: timing retry, capture fence, registered record fields, canceller second halves formed once; 157997 instances (count_cells.py); utilization 38.0%; row M gaps 300 um; placed -0.269 ns, tree +0.170 ns; first global route 16,387 gcells of overflow (59.1% used); trial at 250 um on run 031's netlist 4,275 gcells (56.4%); placement regions: GPL-0301 with two units, legalization not finishing with every cell in a region; not routed, not signed off"
033,aa2c8fe (empty build folder; RTL at 1104bc6),global route (first route; stopped),,,,4848,,,"row M gaps 250 um on run 032's netlist; 157997 instances; placed -0.492 ns, tree +0.197 ns; first global route 4,848 gcells of overflow (54.9% used), 2,056 of the 4,007 reported gcells over SRAMs (1,408 over spectrum bank 1); stopped for the new RTL"
034,9cc9b04 (RTL at 59e4c4a; synthesis and floorplan from a start at 59e4c4a whose placement diverged and was stopped),detailed route (ECO started),0.075,0.000,0.051,149,0,,"estimate without the training; 157883 instances; utilization 38.0%, 45.3% placed and repaired; Nesterov step held to 1.02; placed +0.338 ns (4.53 m legalized), tree +0.165 ns; first route 115 gcells (44.4% used), stage's route 149 (44.5%); antenna 107 to 0; detailed routing 0 violations in 3,934 s, antenna 111 to 0 after one repair; ECO not ended; not signed off"
035,9046a29 (empty build folder; RTL at 59e4c4a),sign-off,0.053,0.000,0.052,149,0,,"ECO closing round; stages to the ECO timing round as run 034 (placed +0.338 ns, tree +0.165 ns, global route +0.075 ns, 149 gcells, detailed routing 0 violations); ECO -0.254 to -0.128 (design), -0.000 (timing), +0.053 ns (closing, 2 cells resized); sign-off func setup +0.053 ns at ss, hold +0.052 ns at ff; electrical open (11 slew pins at ss, 1 SRAM read data pin over its capacitance limit)"
036,5efec5d,global placement (stopped),,,,,,1184254,"canceller refinement from moment sums; 191360 instances; synthesis WNS -0.048 ns against the margin of 3.15 ns (refine_q, operand and moment sums in the canceller); minimum feasible density 0.61; stopped for the canceller's timing"
037,ee2dd2f (empty build folder),global route (first route; stopped),,,,9654,,1202587,"canceller refinement in registered slices; 192941 instances; utilization 46.3% (met); synthesis +2.845 ns; placed -0.039 ns (decoder vector_y), tree +0.180 ns; first global route 9,654 gcells of overflow (57.5% used), the canceller's nets the largest share in 3,903 of 7,711 congested gcells, mid channel A; stopped in the stage's repair"
