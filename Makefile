# tdmd build: synthesis through placement, pictures and the placed-design checks

include tools/tools.mk

.DEFAULT_GOAL := all

include model/model.mk
include tb/bench.mk

BUILD_DIR ?= build
export BUILD_DIR

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/settings.tcl flow/common.tcl
VIEWER := QT_QPA_PLATFORM=offscreen openroad -exit

SYNTH_NETLIST := $(BUILD_DIR)/synth/tdmd_synth.v
FLOORPLAN_DB := $(BUILD_DIR)/floorplan/tdmd.odb
PDN_DB := $(BUILD_DIR)/pdn/tdmd.odb
PLACE_DB := $(BUILD_DIR)/place/tdmd.odb

# Run a step with its log in the stage folder, and show the end of the log if it fails.
run = mkdir -p $(dir $(2)) && { $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }; }

.PHONY: all synth floorplan pdn place picture check-placed check-placed-bad early equiv

all: place picture check-placed

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)

$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk design.json
	mkdir -p $(BUILD_DIR)/synth
	printf '%s\n' $(RTL_FILES) > $(BUILD_DIR)/synth/files.f
	$(call run,$(SYNTH) $(SYNTH_SCRIPT) $(BUILD_DIR)/synth $(BUILD_DIR)/synth/files.f,$(BUILD_DIR)/synth/synth.log)

$(FLOORPLAN_DB): $(SYNTH_NETLIST) flow/floorplan.tcl flow/scan_replace.tcl $(FLOW_COMMON) $(SDC_FILES)
	$(call run,$(PNR) flow/floorplan.tcl,$(BUILD_DIR)/floorplan/floorplan.log)

$(PDN_DB): $(FLOORPLAN_DB) flow/pdn.tcl $(FLOW_COMMON)
	$(call run,$(PNR) flow/pdn.tcl,$(BUILD_DIR)/pdn/pdn.log)

$(PLACE_DB): $(PDN_DB) flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON)
	$(call run,$(PNR) flow/place.tcl,$(BUILD_DIR)/place/place.log)

# pictures
picture: $(BUILD_DIR)/floorplan/tdmd.png $(BUILD_DIR)/pdn/tdmd.png $(BUILD_DIR)/place/tdmd.png

$(BUILD_DIR)/%/tdmd.png: $(BUILD_DIR)/%/tdmd.odb flow/picture.tcl
	$(call run,STAGE=$* $(VIEWER) flow/picture.tcl,$(BUILD_DIR)/$*/picture.log)

# placed-design checks
check-placed: $(PLACE_DB) scripts/check_placed.tcl
	$(call run,PLACED_DEF=$(BUILD_DIR)/place/tdmd.def $(VIEWER) scripts/check_placed.tcl,$(BUILD_DIR)/place/check_placed.log)
	grep -E '^(PASS|FAIL) ' $(BUILD_DIR)/place/check_placed.log

# The check must fail on a layout with one SRAM flipped.
check-placed-bad: $(PLACE_DB) scripts/check_placed.tcl
	sed -e '/^ *- u_sram0\.u_macro /s/ N ;$$/ FS ;/' $(BUILD_DIR)/place/tdmd.def > $(BUILD_DIR)/place/tdmd_flipped.def
	! PLACED_DEF=$(BUILD_DIR)/place/tdmd_flipped.def $(VIEWER) scripts/check_placed.tcl > $(BUILD_DIR)/place/check_placed_flipped.log 2>&1
	grep -E '^FAIL +u_sram0' $(BUILD_DIR)/place/check_placed_flipped.log

# equivalence of the stitched placed netlist with the RTL
equiv: $(PLACE_DB)
	$(call run,$(EQUIV) $(BUILD_DIR)/place/tdmd.v $(BUILD_DIR)/synth/stages,$(BUILD_DIR)/place/equiv.log)
	tail -1 $(BUILD_DIR)/place/equiv.log

# constraints of every mode on the placed design, before routing
early: $(PLACE_DB)
	signoff run signoff/tdmd.toml --early $(BUILD_DIR)/place/tdmd.def
