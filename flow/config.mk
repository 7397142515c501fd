# aisrx on sky130hd, OpenROAD-flow-scripts settings by stage

export PLATFORM = sky130hd
export DESIGN_NAME = aisrx
export DESIGN_NICKNAME = aisrx

PROJECT := $(abspath $(dir $(DESIGN_CONFIG))/..)
BUILD := $(PROJECT)/build
FLOW := $(PROJECT)/flow
include $(BUILD)/tech/tech.mk

export NUM_CORES ?= 8
export LANES ?= 2

# Timing set-up for every stage
export SDC_FILE = $(PROJECT)/constraints/aisrx_func.sdc
export AISRX_SDC = $(SDC_FILE)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(TECH_SLOW_LIBS) $(TECH_SRAM_LIBS)
export FAST_LIB_FILES = $(TECH_FAST_LIBS) $(TECH_SRAM_LIBS)
export LAYER_PARASITICS_FILE = $(TECH_RC)
export ADDITIONAL_LEFS = $(TECH_SRAM_LEFS)
export ADDITIONAL_LIBS = $(TECH_SRAM_LIBS)
export DONT_USE_CELLS = $(TECH_DONT_USE)
export FILL_CELLS = $(TECH_FILLERS)

# The platform's list is the typical corner alone, and synthesis maps against LIB_FILES.
override export LIB_FILES = $(TECH_SLOW_LIBS) $(TECH_SRAM_LIBS)

# Synthesis
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# ABC reads this in ps. 13.02 ns less uncertainty, OCV, the scan mux and wires leaves about 9.
export ABC_CLOCK_PERIOD_IN_PS = 9000

# Floorplan
-include $(BUILD)/floorplan/floorplan.mk
export AISRX_FLOORPLAN = $(BUILD)/floorplan/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW)/macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW)/scan.tcl
export PDN_TCL = $(FLOW)/pdn.tcl
export TAP_CELL_NAME = $(TECH_TAP)
export TAPCELL_TCL = $(FLOW)/tapcell.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = $(FLOW)/pins.tcl
export PLACE_PINS_ARGS = -min_distance $(PIN_SPACING) -min_distance_in_tracks
PIN_SPACING = 2

# Placement
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1
export PRE_DETAIL_PLACE_TCL = $(FLOW)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW)/place_report.tcl

# Clock tree
export CTS_BUF_LIST = $(TECH_CTS_BUFFERS)
export PRE_CTS_TCL = $(FLOW)/padding.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW)/cts.tcl
export HOLD_SLACK_MARGIN = 0.05

# Routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export PRE_GLOBAL_ROUTE_TCL = $(FLOW)/global_route.tcl
