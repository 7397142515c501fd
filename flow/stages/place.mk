# Pins
export PRE_IO_PLACEMENT_TCL = $(FLOW)/pins.tcl
export PLACE_PINS_ARGS = -min_distance $(PIN_SPACING) -min_distance_in_tracks
PIN_SPACING = 2

# Placement
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1
# The Nesterov step is held to 1.02 of the last (the flow's default is 1.05). On the RTL at 59e4c4a the
# second timing-driven round raised the target density to 0.66, after which the wirelength grew
# step by step from 5.3 to 150 m over 560 iterations without tripping the placer's divergence check,
# and placement repair then went on to twice the cell area.
export MAX_PLACE_STEP_COEF = 1.02
# Scan chains are stitched and constant nets split on the globally placed design, ahead of
# repair_design
export PRE_RESIZE_TCL = $(FLOW)/place_resize.tcl
# improve_placement ignores the tie cells' padding, so the placement check then failed on
# two conb_1 cells in the FFT datapath (DPL-0033); plain legalization keeps it.
export ENABLE_DPO = 0
export PRE_DETAIL_PLACE_TCL = $(FLOW)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW)/place_report.tcl


# Repair holds capacitance 15% under each limit from placement on. Run 010's routed SRAM read
# data pins reached 30.5 fF against their 27.56 fF, 11% over what global routing estimated.
export CAP_MARGIN = 15
# Every repair_design of the flow keeps slew 20% under the limit too. Run 015's sign-off
# found 2,678 pins over 0.5 ns; on the same netlist, placement's estimate with the fitted RC
# read a tenth of them 1.7 times faster than sign-off's extraction.
export SLEW_MARGIN = 20

# Detailed placement may move a cell as far as a macro's size. Tie cells and the inverters
# on the tied-off ports land beside SRAM pins in the blocked south channel, and the nearest
# free row under the reference bank is 150 rows away.
export DETAIL_PLACEMENT_ARGS = -max_displacement {700 450}
