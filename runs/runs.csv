run,commit,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,area um2,note
001,working copy before 315c8cf,synth,,,,,,967767,170088 instances against 36000; standard-cell area
002,working copy before 315c8cf,place (resize),0.24,0.00,0.04,,,3681160,DPL-0033 taps inside keep-outs; core undersized (49.6%); ideal clocks; area with macros
003,working copy before 315c8cf,place,0.78,0.00,0.04,,,3694219,check_floorplan passes; early PARTIAL with sdc passing; ideal clocks; area with macros
004,2f688ae,place,0.06,0.00,0.04,,,3634963,CI dry run in a clean clone; worst paths are channelizer inputs into capture registers; ideal clocks; area with macros
005,9099b0a RTL; scripts 2547dbe to 1d1f1c2,detailed route (stopped in round 2),-3.70,-251.76,-1.19,23304,84071,3672684,scan stitched; CTS +0.376 ns setup and +0.048 ns hold after repair; clk insertion 6.05 ns mean; WNS at global routing without repair; 84071 router violations after two rounds; area is standard cells after the tree plus macros
