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
# every remaining miss of the first pass is known. Detailed routing ends with round 2 (the
# router counts from 0), and antennas are not repaired again after it, because each round
# takes about half an hour at this size.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose

# Each incremental reroute after repair at global routing runs the overflow rounds again,
# which took over half an hour a round here, so repair stops at the clock tree stage.
export SKIP_INCREMENTAL_REPAIR = 1
export DETAILED_ROUTE_END_ITERATION = 2
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
