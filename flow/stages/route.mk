# Routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export PRE_GLOBAL_ROUTE_TCL = $(FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW)/global_route_post.tcl

# Antenna repair after global routing runs in the hook, with a margin on the ratio
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
