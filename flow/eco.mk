# ECO on the routed block, between detailed routing and the filler cells, in up to three
# rounds: the design round repairs slew, capacitance and fanout, the timing round setup and
# hold, and the closing round repeats the timing repair where the timing round left a negative
# slack; each round that changes cells is routed and extracted again (flow/eco.tcl).
# The kit's extraction rules for the slow (max) and fast (min) corners
ECO_RCX_DIR = $(KIT)/libs.tech/openlane
ECO_INPUTS = flow/eco.tcl flow/eco_netlist.tcl flow/constants.tcl flow/eco.mk flow/padding.tcl flow/global_route.tcl flow/rc_fitted.tcl flow/rc_grt.tcl \
	scripts/router_wires.tcl $(ECO_RCX_DIR)/rules.openrcx.sky130A.max.calibre $(ECO_RCX_DIR)/rules.openrcx.sky130A.min.calibre

$(STAMPS)/eco: FORCE
	$(call stamp,$(ECO_INPUTS),ROUTE_CORES=$(ROUTE_CORES))

# The router's database keeps its own name, so that a change to the ECO does not route again.
$(RESULTS)/5_2_drt.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS_ROUTE) do-5_2_route
	mv $(RESULTS)/5_2_route.odb $@

$(RESULTS)/5_2_eco_design.odb: $(RESULTS)/5_2_drt.odb $(STAMPS)/eco
	rm -f $@
	AISRX_ECO_ROUND=design AISRX_RCX_DIR=$(ECO_RCX_DIR) $(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_design

$(RESULTS)/5_2_eco_timing.odb: $(RESULTS)/5_2_eco_design.odb $(STAMPS)/eco
	rm -f $@
	AISRX_ECO_ROUND=timing AISRX_RCX_DIR=$(ECO_RCX_DIR) $(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_timing

$(RESULTS)/5_2_route.odb: $(RESULTS)/5_2_eco_timing.odb $(STAMPS)/eco
	rm -f $@
	AISRX_ECO_ROUND=close AISRX_RCX_DIR=$(ECO_RCX_DIR) $(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_close

.PHONY: eco
eco: $(RESULTS)/5_2_route.odb
