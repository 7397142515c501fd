# Floorplan
-include $(BUILD)/floorplan/floorplan.mk
export AISRX_FLOORPLAN = $(BUILD)/floorplan/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW)/macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW)/scan.tcl
export PDN_TCL = $(FLOW)/pdn.tcl
export TAP_CELL_NAME = $(TECH_TAP)
export TAPCELL_TCL = $(FLOW)/tapcell.tcl

