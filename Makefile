# Mushroom-AISRX build

SHELL := /bin/bash
.DEFAULT_GOAL := all

LANES ?= 2

# Thread counts by stage. The placer, the tree builder and the routers give different results
# at different counts, so a rerun repeats a run only at these; the command line can't change them.
override NUM_CORES := 8
override ROUTE_CORES := 12
FLOW_VARIANT ?= base

FLOW_WORK := $(CURDIR)/build/flow
RESULTS := $(FLOW_WORK)/results/sky130hd/aisrx/$(FLOW_VARIANT)
REPORTS := $(FLOW_WORK)/reports/sky130hd/aisrx/$(FLOW_VARIANT)
STAMPS := build/stamps
KIT := $(PDK_ROOT)/sky130A

-include build/tech/tech.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# The flow's own steps run one after another, whatever -j the caller gives. Synthesis,
# floorplan and placement run at NUM_CORES, the tree, routing and finishing at ROUTE_CORES.
ORFS_CORES = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(1) LANES=$(LANES) \
	RTL_FILES="$(abspath $(RTL_FILES))"
ORFS = $(call ORFS_CORES,$(NUM_CORES))
ORFS_ROUTE = $(call ORFS_CORES,$(ROUTE_CORES))

# A stage runs again when the content of its inputs changes. Each stamp holds the hash of
# the stage's input files and settings, and is rewritten only when that hash moves.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

.PHONY: all
all: place check-floorplan early count

# Technology set-up
TECH_INPUTS := flow/techsetup.py $(wildcard $(KIT)/libs.ref/sky130_fd_sc_hd/lib/*tt_025C_1v80.lib) \
	$(wildcard $(KIT)/libs.ref/sky130_sram_macros/lef/sky130_sram_*kbyte_1rw1r_32x*.lef) \
	$(wildcard $(KIT)/libs.ref/sky130_sram_macros/lib/sky130_sram_*kbyte_1rw1r_32x*.lib) \
	$(KIT)/libs.tech/openlane/rules.openrcx.sky130A.max.calibre $(KIT)/libs.tech/magic/sky130A.tech \
	$(KIT)/libs.tech/openlane/sky130_fd_sc_hd/drc_exclude.cells

$(STAMPS)/tech: FORCE
	$(call stamp,$(TECH_INPUTS),)

build/tech/tech.mk: $(STAMPS)/tech
	python3 flow/techsetup.py --out build/tech

.PHONY: tech
tech: build/tech/tech.mk

# Synthesis
SYNTH_INPUTS = $(RTL_FILES) flow/config.mk flow/synth.tcl constraints/aisrx_func.sdc build/tech/tech.mk

$(STAMPS)/synth: FORCE | build/tech/tech.mk
	$(call stamp,$(SYNTH_INPUTS),LANES=$(LANES) NUM_CORES=$(NUM_CORES))

# The set-up's content is in the stamp; its date alone must not start a new synthesis.
$(RESULTS)/1_synth.odb: $(STAMPS)/synth | build/tech/tech.mk
	@test -n "$(RTL_FILES)" || { echo "synth: design.json lists no RTL files"; exit 1; }
	rm -f $(RESULTS)/clock_period.txt
	$(ORFS) $(RESULTS)/clock_period.txt do-yosys-canonicalize do-yosys do-1_synth

.PHONY: synth
synth: $(RESULTS)/1_synth.odb

# Floorplan: macros, keep-outs, scan flops, taps and the power grid
# The outline declared at RTL freeze (README, RTL freeze): core width and height in um
CORE_SIZE = 2730.56 1950.24

FLOORPLAN_INPUTS = flow/floorplan.py flow/macros.tcl flow/scan.tcl flow/tapcell.tcl flow/pdn.tcl flow/stages/floorplan.mk

$(STAMPS)/floorplan: FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),LANES=$(LANES) CORE_SIZE=$(CORE_SIZE) NUM_CORES=$(NUM_CORES))

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan
	python3 flow/floorplan.py --lanes $(LANES) --core $(CORE_SIZE) --out build/floorplan \
		--lef build/tech/sram/*.lef --tech-lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
		--stat $(REPORTS)/synth_stat.txt --netlist $(RESULTS)/1_2_yosys.v --liberty $(KIT)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
	$(ORFS) do-floorplan

.PHONY: floorplan
floorplan: $(RESULTS)/2_floorplan.odb

# Placement through detailed placement
PLACE_INPUTS = flow/pins.tcl flow/padding.tcl flow/scan_stitch.tcl flow/place_resize.tcl flow/constants.tcl flow/place_report.tcl flow/stage_report.tcl flow/margins.tcl \
	flow/stages/place.mk

$(STAMPS)/place: FORCE
	$(call stamp,$(PLACE_INPUTS),NUM_CORES=$(NUM_CORES))

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place
	$(ORFS) do-place

.PHONY: place
place: $(RESULTS)/3_place.odb

# Clock trees, with the SRAM clock pins hung on the register tree and repair after it
CTS_INPUTS = flow/cts_pre.tcl flow/cts.tcl flow/clock_edit.tcl flow/padding.tcl flow/stage_report.tcl flow/margins.tcl scripts/clock_tree.tcl \
	flow/stages/cts.mk

$(STAMPS)/cts: FORCE
	$(call stamp,$(CTS_INPUTS),ROUTE_CORES=$(ROUTE_CORES))

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts
	$(ORFS_ROUTE) do-cts

.PHONY: cts
cts: $(RESULTS)/4_cts.odb

# Global routing with antenna repair
GRT_INPUTS = flow/global_route.tcl flow/clock_split.tcl flow/clock_balance.tcl flow/clock_balance_plan.tcl flow/clock_edit.tcl flow/rc_grt.tcl flow/global_route_post.tcl flow/grt_correct.tcl flow/rc_grt_pins.tcl scripts/grt_correct.py flow/stage_report.tcl flow/margins.tcl flow/endpoints.tcl \
	flow/stages/route.mk

$(STAMPS)/grt: FORCE
	$(call stamp,$(GRT_INPUTS),ROUTE_CORES=$(ROUTE_CORES))

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt
	$(ORFS_ROUTE) do-5_1_grt

.PHONY: grt
grt: $(RESULTS)/5_1_grt.odb

# Detailed routing, the timing ECO and filler cells
include flow/eco.mk

$(RESULTS)/5_route.odb: $(RESULTS)/5_2_route.odb
	$(ORFS_ROUTE) do-5_3_fillcell do-5_route do-5_route.sdc

.PHONY: route
route: $(RESULTS)/5_route.odb

# Final database, netlist and GDS
FINISH_INPUTS = flow/stages/finish.mk flow/final_post.tcl flow/stage_report.tcl flow/endpoints.tcl scripts/clock_tree.tcl

$(STAMPS)/finish: FORCE
	$(call stamp,$(FINISH_INPUTS),ROUTE_CORES=$(ROUTE_CORES))

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(STAMPS)/finish
	$(ORFS_ROUTE) do-finish

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS_ROUTE) do-gds

.PHONY: final gds
final: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds

# Checks
.PHONY: count
count: $(RESULTS)/1_synth.odb
	python3 scripts/count_cells.py --stat $(REPORTS)/synth_stat.txt --lanes $(LANES) $(if $(RECORD),--record runs/instance_count.csv)

.PHONY: check-floorplan
check-floorplan: $(RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py --placed $(RESULTS)/3_place.odb --synth $(RESULTS)/1_synth.odb \
		--config flow/stages/route.mk --lanes $(LANES) --outline $(CORE_SIZE) --floorplan build/floorplan/floorplan.json

# Supplies after the grid: the nets, every supply pin, the rails of every row, and the
# connectivity of the grid with its fixed cells
.PHONY: check-power
check-power: $(RESULTS)/2_floorplan.odb
	POWER_ODB=$< POWER_REPORTS=build/power openroad -no_init -no_splash -threads 1 -exit scripts/check_power.tcl

# Netlist simulations: the chains of the placed netlist and the reset of the synthesized one
.PHONY: scan-flush four-state
scan-flush: $(RESULTS)/3_place.odb
	python3 tests/netlist/run_scan_flush.py --netlist $(RESULTS)/3_place.v --chains $(RESULTS)/scan_chains.txt

four-state: $(RESULTS)/1_synth.odb
	python3 tests/netlist/run_four_state.py --netlist $(RESULTS)/1_2_yosys.v

.PHONY: early
early: $(RESULTS)/3_place.odb
	signoff run signoff/aisrx.toml --early $(RESULTS)/3_place.odb --out build/signoff/aisrx.early

# Sign-off of the routed block: the netlist simulations, the whole sign-off in both modes and
# the flow's own results. Each runs even when another fails, and any failure fails the target.
SIGNOFF_CHECKS = signoff-run scan-flush-final four-state-final gate-copies margins correlation clock-report views views-check

.PHONY: signoff $(SIGNOFF_CHECKS)
signoff: $(RESULTS)/6_final.gds
	$(MAKE) -k $(SIGNOFF_CHECKS)

signoff-run: $(RESULTS)/6_final.gds
	openroad -python scripts/power_sources.py $(RESULTS)/6_final.odb signoff/aisrx.toml
	signoff run signoff/aisrx.toml --out build/signoff/aisrx $(if $(RECORD),--record)

$(REPORTS)/stage_synth.txt: $(RESULTS)/1_synth.odb flow/synth_timing.tcl flow/stage_report.tcl flow/margins.tcl
	SLOW_LIBS="$(TECH_SLOW_LIBS) $(TECH_SRAM_LIBS)" FAST_LIBS="$(TECH_FAST_LIBS) $(TECH_SRAM_LIBS)" \
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) AISRX_SDC=constraints/aisrx_func.sdc AISRX_FLOW=$(CURDIR)/flow \
	openroad -no_init -exit flow/synth_timing.tcl

scan-flush-final: $(RESULTS)/6_final.odb
	python3 tests/netlist/run_scan_flush.py --netlist $(RESULTS)/6_final.v --chains $(RESULTS)/scan_chains.txt

four-state-final: $(RESULTS)/6_final.odb
	python3 tests/netlist/run_four_state.py --netlist $(RESULTS)/6_final.v

# Stands in for sign-off's equiv and rtl at the clock-gate copies, whose match by behaviour can
# run out of time in a whole sign-off run (signoff/pending)
gate-copies: $(RESULTS)/6_final.odb
	python3 scripts/check_gate_copies.py $(RESULTS)/6_final.v

# Routed timing on the kit's extraction, which the ECO and sign-off use, for the stage margins,
# the slack correlation and the RC fit. The finishing stage's own report reads the platform's
# pattern rules, which read run 015's worst path 0.34 ns more optimistic than sign-off did.
OBJECTS := $(FLOW_WORK)/objects/sky130hd/aisrx/$(FLOW_VARIANT)
ROUTED_TIMING_INPUTS = flow/routed_timing.tcl flow/rc_fitted.tcl flow/stage_report.tcl flow/endpoints.tcl \
	scripts/router_wires.tcl constraints/aisrx_func.sdc $(ECO_RCX_DIR)/rules.openrcx.sky130A.max.calibre \
	$(ECO_RCX_DIR)/rules.openrcx.sky130A.min.calibre

$(REPORTS)/stage_routed.txt $(REPORTS)/routed_endpoints.txt &: $(RESULTS)/6_final.odb $(ROUTED_TIMING_INPUTS)
	rm -f $(REPORTS)/stage_routed.txt $(REPORTS)/routed_endpoints.txt
	AISRX_RCX_DIR=$(ECO_RCX_DIR) $(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/routed_timing.tcl RUN_LOG_NAME_STEM=6_routed_timing

.PHONY: routed-timing
routed-timing: $(REPORTS)/stage_routed.txt

margins: $(REPORTS)/stage_routed.txt $(REPORTS)/stage_synth.txt
	python3 scripts/check_margins.py --reports $(REPORTS)

correlation: $(REPORTS)/routed_endpoints.txt
	python3 scripts/slack_correlation.py --grt $(REPORTS)/grt_endpoints.txt --routed $(REPORTS)/routed_endpoints.txt

# RC fitted to the kit's slow-corner extraction, written to build/rc_fit for review. Committed,
# the files replace flow/rc_fitted.tcl, flow/rc_grt.tcl and flow/rc_grt_pins.tcl, and every
# stage from global routing on runs again.
RC_FIT := build/rc_fit

.PHONY: fit-rc
fit-rc: $(REPORTS)/stage_routed.txt
	@test -n "$(RUN)" || { echo "fit-rc: name the routed run, as in make fit-rc RUN=027"; exit 1; }
	mkdir -p $(RC_FIT)
	openroad -python scripts/fit_rc.py $(RESULTS)/6_final.odb $(OBJECTS)/6_routed_slow.spef $(RC_FIT)/rc_fitted.tcl \
		--setup $(TECH_RC) --run $(RUN) --rules $(ECO_RCX_DIR)/rules.openrcx.sky130A.max.calibre
	openroad -python scripts/fit_rc.py $(RESULTS)/5_1_grt.odb $(OBJECTS)/6_routed_slow.spef $(RC_FIT)/rc_grt.tcl \
		--setup $(TECH_RC) --run $(RUN) --rules $(ECO_RCX_DIR)/rules.openrcx.sky130A.max.calibre \
		--global-route --per-net $(RC_FIT)/rc_grt_pins.tcl

clock-report: $(RESULTS)/6_final.odb
	cat $(REPORTS)/4_clock_tree.rpt $(REPORTS)/6_clock_tree.rpt

# The routed block's picture in the README
.PHONY: picture
picture: $(RESULTS)/6_final.gds
	$(PYTHON_EXE) scripts/layout_gds_png.py $< $(KIT)/libs.tech/klayout/tech/sky130A.lyp doc/img/aisrx_route.png 900

# Verification
include verify.mk

# Hand-off views
include flow/views.mk

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_WORK) $(STAMPS) build/floorplan
