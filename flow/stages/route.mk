# Routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export PRE_GLOBAL_ROUTE_TCL = $(FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW)/global_route_post.tcl

# Antenna repair after global routing runs in the hook, with a margin on the ratio
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# The channels overflow in global routing at this size (about 22,000 gcells of overflow
# after ten rounds, mostly vertical, over the macro rows). The route goes on, so that
# every remaining miss of the first pass is known. Detailed routing stops after four
# rounds, and antennas are not repaired again after it, because each round takes most of
# an hour at this size.
export ALLOW_CONGESTION = 1
export DETAILED_ROUTE_END_ITERATION = 4
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
