# Mushroom-AISRX build

SHELL := /bin/bash
.DEFAULT_GOAL := all

LANES ?= 2
NUM_CORES ?= 8
FLOW_VARIANT ?= base

FLOW_WORK := $(CURDIR)/build/flow
RESULTS := $(FLOW_WORK)/results/sky130hd/aisrx/$(FLOW_VARIANT)
REPORTS := $(FLOW_WORK)/reports/sky130hd/aisrx/$(FLOW_VARIANT)
STAMPS := build/stamps
KIT := $(PDK_ROOT)/sky130A

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# The flow's own steps run one after another, whatever -j the caller gives.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) LANES=$(LANES) \
	RTL_FILES="$(abspath $(RTL_FILES))"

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
SYNTH_INPUTS = $(RTL_FILES) flow/config.mk constraints/aisrx_func.sdc build/tech/tech.mk

$(STAMPS)/synth: FORCE | build/tech/tech.mk
	$(call stamp,$(SYNTH_INPUTS),LANES=$(LANES))

# The set-up's content is in the stamp; its date alone must not start a new synthesis.
$(RESULTS)/1_synth.odb: $(STAMPS)/synth | build/tech/tech.mk
	@test -n "$(RTL_FILES)" || { echo "synth: design.json lists no RTL files"; exit 1; }
	rm -f $(RESULTS)/clock_period.txt
	$(ORFS) $(RESULTS)/clock_period.txt do-yosys-canonicalize do-yosys do-1_synth

.PHONY: synth
synth: $(RESULTS)/1_synth.odb

# Floorplan: macros, keep-outs, scan flops, taps and the power grid
FLOORPLAN_INPUTS = flow/floorplan.py flow/macros.tcl flow/scan.tcl flow/tapcell.tcl flow/pdn.tcl flow/config.mk

$(STAMPS)/floorplan: FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),LANES=$(LANES))

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan
	python3 flow/floorplan.py --lanes $(LANES) --out build/floorplan \
		--lef build/tech/sram/*.lef --tech-lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
		--stat $(REPORTS)/synth_stat.txt --netlist $(RESULTS)/1_2_yosys.v --liberty $(KIT)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
	$(ORFS) do-floorplan

.PHONY: floorplan
floorplan: $(RESULTS)/2_floorplan.odb

# Placement through detailed placement
PLACE_INPUTS = flow/pins.tcl flow/padding.tcl flow/place_report.tcl flow/config.mk

$(STAMPS)/place: FORCE
	$(call stamp,$(PLACE_INPUTS),)

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place
	$(ORFS) do-place

.PHONY: place
place: $(RESULTS)/3_place.odb

# Checks
.PHONY: count
count: $(RESULTS)/1_synth.odb
	python3 scripts/count_cells.py --stat $(REPORTS)/synth_stat.txt --lanes $(LANES) $(if $(RECORD),--record runs/instance_count.csv)

.PHONY: check-floorplan
check-floorplan: $(RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py --placed $(RESULTS)/3_place.odb --synth $(RESULTS)/1_synth.odb \
		--config flow/config.mk --lanes $(LANES)

.PHONY: early
early: $(RESULTS)/3_place.odb
	signoff run signoff/aisrx.toml --early $(RESULTS)/3_place.odb --out build/signoff/aisrx.early

# Verification
include verify.mk

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_WORK) $(STAMPS) build/floorplan
