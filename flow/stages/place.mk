# Pins
export PRE_IO_PLACEMENT_TCL = $(FLOW)/pins.tcl
export PLACE_PINS_ARGS = -min_distance $(PIN_SPACING) -min_distance_in_tracks
PIN_SPACING = 2

# Placement
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1
# Scan chains are stitched on the globally placed design, ahead of repair_design
export PRE_RESIZE_TCL = $(FLOW)/scan_stitch.tcl
# improve_placement ignores the tie cells' padding, so the placement check then failed on
# two conb_1 cells in the FFT datapath (DPL-0033); plain legalization keeps it.
export ENABLE_DPO = 0
export PRE_DETAIL_PLACE_TCL = $(FLOW)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW)/place_report.tcl

