# tdmd build: synthesis to GDS, pictures, the placed-design checks and sign-off

include tools/tools.mk

.DEFAULT_GOAL := all

include model/model.mk
include tb/bench.mk

# designs
# The standard block builds in build/. The derivative with four 1024x32 SRAMs (make DESIGN=1k) builds in build/1k
# from its own design file and flow settings, and is offered at the standard grade alone. The standard block's
# stepping B0 (make DESIGN=b0) builds in build/b0 from its own design files and settings, at both grades, and has
# neither A1's reserves nor a metal respin.
DESIGN ?= standard
RESERVE_SDC := constraints/tdmd_reserve.sdc
ifeq ($(DESIGN),1k)
DESIGN_FILE := design_1k.json
FLOW_SETTINGS := flow/settings_1k.tcl
SRAM_MASTER := RM_IHPSG13_1P_1024x32_c2_bm_bist
BUILD_DIR ?= build/1k
DMD_PERIOD := 8.51
A0_LEVELS := tdmd_1k
A1_LEVELS := tdmd_1k_a1
else ifeq ($(DESIGN),standard)
DESIGN_FILE := design.json
FLOW_SETTINGS := flow/settings.tcl
SRAM_MASTER := RM_IHPSG13_1P_512x32_c2_bm_bist
BUILD_DIR ?= build
# Both speed grades are signed off on one layout, which synthesis and the flow close at the faster grade's
# clk_dmd period. Each sign-off level sets its own period in its configuration.
DMD_PERIOD := 7.407
A0_LEVELS := tdmd tdmd_135
A1_LEVELS := tdmd_a1 tdmd_a1_135
else ifeq ($(DESIGN),b0)
DESIGN_FILE := design_b0.json
FLOW_SETTINGS := flow/settings_b0.tcl
SRAM_MASTER := RM_IHPSG13_1P_512x32_c2_bm_bist
BUILD_DIR ?= build/b0
DMD_PERIOD := 7.407
A0_LEVELS := tdmd_b0 tdmd_b0_135
A1_LEVELS :=
RESERVE_SDC :=
else
$(error DESIGN is standard, 1k or b0)
endif
export BUILD_DIR DMD_PERIOD DESIGN_FILE FLOW_SETTINGS SRAM_MASTER RESERVE_SDC

# Synthesis builds for the standard grade's period, with A1's reserves, and timing repair in the layout takes the
# paths that need it to 7.407 ns. Built for 7.407 ns throughout, the netlist took some 4,500 um2 more and the rows
# went over 53% (run r19).
SYNTH_PERIOD := 8.51

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_FILE)'))['files']))")
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/settings.tcl $(FLOW_SETTINGS) flow/common.tcl flow/sram_roles.tcl $(PNR_HOOKS)
VIEWER := QT_QPA_PLATFORM=offscreen openroad -exit

SYNTH_NETLIST := $(BUILD_DIR)/synth/tdmd_synth.v
FLOORPLAN_DB := $(BUILD_DIR)/floorplan/tdmd.odb
PDN_DB := $(BUILD_DIR)/pdn/tdmd.odb
PLACE_DB := $(BUILD_DIR)/place/tdmd.odb
CTS_DB := $(BUILD_DIR)/cts/tdmd.odb
ROUTE_DB := $(BUILD_DIR)/route/tdmd.odb
FINAL_GDS := $(BUILD_DIR)/final/tdmd.gds

# Run a step with its log in the stage folder, and show the end of the log if it fails.
run = mkdir -p $(dir $(2)) && { $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }; }

.PHONY: trial all synth floorplan pdn place cts route gds picture corner-picture doc-pictures ir check-placed check-placed-bad check-spares check-spares-bad early equiv signoff signoff-inputs signoff-quick a1-reserve

# The hand-off packages read the final files, and A0's spare map names what A1 takes, so the packages are made
# once the GDS stages of A0 and both respins have ended.
all: place check-placed gds picture ir
ifeq ($(DESIGN),b0)
	$(MAKE) handoff
else
	$(MAKE) a1
	$(MAKE) a2
	$(MAKE) handoff
	$(MAKE) a1-handoff
	$(MAKE) a2-handoff
endif
ifeq ($(DESIGN),standard)
	$(DERIVATIVE_MAKE) all
	$(B0_MAKE) all
endif

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
route: $(ROUTE_DB)
gds: $(FINAL_GDS)

$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk $(DESIGN_FILE)
	mkdir -p $(BUILD_DIR)/synth
	printf '%s\n' $(RTL_FILES) > $(BUILD_DIR)/synth/files.f
	$(call run,DMD_PERIOD=$(SYNTH_PERIOD) $(SYNTH) $(SYNTH_SCRIPT) $(BUILD_DIR)/synth $(BUILD_DIR)/synth/files.f,$(BUILD_DIR)/synth/synth.log)

$(FLOORPLAN_DB): $(SYNTH_NETLIST) flow/floorplan.tcl flow/scan_replace.tcl $(FLOW_COMMON) $(SDC_FILES)
	$(call run,$(PNR) flow/floorplan.tcl,$(BUILD_DIR)/floorplan/floorplan.log)

$(PDN_DB): $(FLOORPLAN_DB) flow/pdn.tcl $(FLOW_COMMON)
	$(call run,$(PNR) flow/pdn.tcl,$(BUILD_DIR)/pdn/pdn.log)

$(PLACE_DB): $(PDN_DB) flow/place.tcl flow/sram_ties.tcl flow/spares.tcl flow/scan_stitch.tcl flow/reports.tcl $(FLOW_COMMON)
	$(call run,$(PNR) flow/place.tcl,$(BUILD_DIR)/place/place.log)

$(CTS_DB): $(PLACE_DB) flow/cts.tcl flow/reports.tcl $(FLOW_COMMON) $(SDC_FILES)
	$(call run,$(PNR) flow/cts.tcl,$(BUILD_DIR)/cts/cts.log)

$(ROUTE_DB): $(CTS_DB) flow/route.tcl flow/reports.tcl $(FLOW_COMMON) $(SDC_FILES)
	$(call run,$(PNR) flow/route.tcl,$(BUILD_DIR)/route/route.log)

$(FINAL_GDS): $(ROUTE_DB) flow/gds.py
	mkdir -p $(BUILD_DIR)/final
	cp $(BUILD_DIR)/route/tdmd.def $(BUILD_DIR)/route/tdmd.v $(BUILD_DIR)/route/tdmd.spef $(BUILD_DIR)/final/
	$(call run,$(PYTHON_EXE) flow/gds.py $(BUILD_DIR)/final/tdmd.def $@,$(BUILD_DIR)/final/gds.log)

# pictures
picture: $(foreach stage,floorplan pdn place cts route,$(BUILD_DIR)/$(stage)/tdmd.png)

$(BUILD_DIR)/%/tdmd.png: $(BUILD_DIR)/%/tdmd.odb flow/picture.tcl
	$(call run,STAGE=$* $(VIEWER) flow/picture.tcl,$(BUILD_DIR)/$*/picture.log)

# The inner corner, where both symbol buses turn beside the SRAM group of datapath 0
ifeq ($(DESIGN),1k)
CORNER_AREA := 640 375 1000 735
else
CORNER_AREA := 640 480 1000 840
endif
corner-picture: $(BUILD_DIR)/route/tdmd_corner.png

$(BUILD_DIR)/route/tdmd_corner.png: $(ROUTE_DB) flow/picture.tcl
	$(call run,STAGE=route PICTURE_AREA="$(CORNER_AREA)" PICTURE_RESOLUTION=0.4 PICTURE_FILE=$@ $(VIEWER) flow/picture.tcl,$(BUILD_DIR)/route/corner_picture.log)

# Copies small enough for the documents, about 760 pixels wide in 256 colours; doc/images holds them under the
# run's name.
DOC_PICTURES := $(addprefix $(BUILD_DIR)/doc/tdmd_,placed.png routed.png corner.png)
doc-pictures: $(DOC_PICTURES)

$(BUILD_DIR)/doc/tdmd_placed.png: $(PLACE_DB) flow/picture.tcl
	$(call run,STAGE=place PICTURE_RESOLUTION=2.45 PICTURE_FILE=$@ $(VIEWER) flow/picture.tcl,$(BUILD_DIR)/doc/placed.log)
	convert $@ -colors 256 PNG8:$@

$(BUILD_DIR)/doc/tdmd_routed.png: $(ROUTE_DB) flow/picture.tcl
	$(call run,STAGE=route PICTURE_RESOLUTION=2.45 PICTURE_FILE=$@ $(VIEWER) flow/picture.tcl,$(BUILD_DIR)/doc/routed.log)
	convert $@ -colors 256 PNG8:$@

$(BUILD_DIR)/doc/tdmd_corner.png: $(ROUTE_DB) flow/picture.tcl
	$(call run,STAGE=route PICTURE_AREA="$(CORNER_AREA)" PICTURE_RESOLUTION=0.6 PICTURE_FILE=$@ $(VIEWER) flow/picture.tcl,$(BUILD_DIR)/doc/corner.log)
	convert $@ -colors 256 PNG8:$@

# static IR drop of the routed block at a stated activity; IR_ACTIVITY, IR_CORNER and IR_DB choose others
IR_DIR ?= $(BUILD_DIR)/ir

ir: $(ROUTE_DB) flow/ir.tcl flow/settings.tcl
	$(call run,IR_DIR=$(IR_DIR) $(PNR) flow/ir.tcl,$(IR_DIR)/ir.log)
	cat $(IR_DIR)/ir.rpt

# trial of a floorplan through placement: worst slack by path group with ideal clocks, the routing congestion over
# the die and at the inner corner, and the placement's picture
trial: $(PLACE_DB) $(BUILD_DIR)/place/tdmd.png scripts/path_groups.tcl scripts/corner_congestion.tcl
	$(call run,PLACED_DEF=$(BUILD_DIR)/place/tdmd.def REPORT=$(BUILD_DIR)/place/path_groups.rpt MARGIN=0.5 $(VIEWER) scripts/path_groups.tcl,$(BUILD_DIR)/place/path_groups.log)
	$(call run,PLACED_DEF=$(BUILD_DIR)/place/tdmd.def REPORT=$(BUILD_DIR)/place/corner_congestion.rpt \
	    QT_QPA_PLATFORM=offscreen openroad -gui -exit scripts/corner_congestion.tcl,$(BUILD_DIR)/place/corner_congestion.log)
	cat $(BUILD_DIR)/place/utilization.rpt $(BUILD_DIR)/place/corner_congestion.rpt
	sed -n '1,/^$$/p' $(BUILD_DIR)/place/path_groups.rpt

# placed-design checks
check-placed: $(PLACE_DB) scripts/check_placed.tcl
	$(call run,PLACED_DEF=$(BUILD_DIR)/place/tdmd.def $(VIEWER) scripts/check_placed.tcl,$(BUILD_DIR)/place/check_placed.log)
	grep -E '^(PASS|FAIL) ' $(BUILD_DIR)/place/check_placed.log

# The check must fail on a layout with one SRAM flipped.
check-placed-bad: $(PLACE_DB) scripts/check_placed.tcl
	sed -e '/^ *- u_sram0\.u_macro /s/ N ;$$/ FS ;/' $(BUILD_DIR)/place/tdmd.def > $(BUILD_DIR)/place/tdmd_flipped.def
	! PLACED_DEF=$(BUILD_DIR)/place/tdmd_flipped.def $(VIEWER) scripts/check_placed.tcl > $(BUILD_DIR)/place/check_placed_flipped.log 2>&1
	grep -E '^FAIL +u_sram0' $(BUILD_DIR)/place/check_placed_flipped.log

# spares on the routed design: reach of the flops, ties and dont_touch of the gates
check-spares: $(ROUTE_DB) flow/check_spares.tcl
	$(call run,STAGE=route $(PNR) flow/check_spares.tcl,$(BUILD_DIR)/route/check_spares.log)
	cat $(BUILD_DIR)/route/spare_reach.rpt

# The check must fail when the reach is cut to 20 um.
check-spares-bad: $(ROUTE_DB) flow/check_spares.tcl
	! STAGE=route SPARE_REACH=20 $(PNR) flow/check_spares.tcl > $(BUILD_DIR)/route/check_spares_20um.log 2>&1
	grep '^FAIL' $(BUILD_DIR)/route/spare_reach_20um.rpt

# equivalence of the stitched placed netlist with the RTL
equiv: $(PLACE_DB)
	$(call run,$(EQUIV) $(BUILD_DIR)/place/tdmd.v $(BUILD_DIR)/synth/stages,$(BUILD_DIR)/place/equiv.log)
	tail -1 $(BUILD_DIR)/place/equiv.log

# constraints of every mode on the placed design, before routing, at both grades
early: $(PLACE_DB)
	for level in $(A0_LEVELS); do \
	    signoff run signoff/$$level.toml --early $(BUILD_DIR)/place/tdmd.def --out $(BUILD_DIR)/signoff/$$level.early || exit 1; \
	done

# ---------------------------------------------------------------------------
# Power by kind, unit and register group (run r13: release 1.0 and the rates of its load conditions)
# ---------------------------------------------------------------------------
# power-rates counts the load conditions on the workload of a release 1.0 checkout (POWER_SOURCE), and
# power-groups reads a power run of sign-off with its netlist.
POWER_SOURCE ?= .
POWER_RUN ?= $(BUILD_DIR)/signoff/tdmd
POWER_NETLIST ?= $(BUILD_DIR)/final/tdmd.v
POWER_RATES := runs/r13_rates.tsv
POWER_BAD := $(BUILD_DIR)/power_groups_bad
.PHONY: power-rates power-groups power-groups-bad

power-rates:
	scripts/power_rates.py --source $(POWER_SOURCE) --work $(BUILD_DIR)/power_rates --out $(POWER_RATES)

power-groups:
	scripts/power_groups.py $(POWER_RUN) $(POWER_NETLIST) $(POWER_RATES)

# The script must fail on a copy of the power table with one clock buffer's switching doubled, and on a rate
# table with an RTL clock gate's count off by 100.
power-groups-bad:
	rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)/run/power
	ln -s $(abspath $(POWER_RUN))/report.json $(abspath $(POWER_RUN))/activity $(POWER_BAD)/run/
	awk -F '\t' -v OFS='\t' '$$1 == "clkbuf_0_clk_dmd" { $$4 = $$4 * 2; $$6 = $$3 + $$4 + $$5 } 1' $(POWER_RUN)/power/instances.tsv > $(POWER_BAD)/run/power/instances.tsv
	! cmp -s $(POWER_RUN)/power/instances.tsv $(POWER_BAD)/run/power/instances.tsv
	! scripts/power_groups.py $(POWER_BAD)/run $(POWER_NETLIST) $(POWER_RATES) > $(POWER_BAD)/kinds.log
	grep -E '^FAIL +clock tree and gates against clock_power_mw' $(POWER_BAD)/kinds.log
	awk -F '\t' -v OFS='\t' '$$1 == "u_datapath0.u_nco" && $$2 == "write_enable[0]" { $$4 -= 100; $$6 = sprintf("%.6f", $$4 / $$5) } 1' $(POWER_RATES) > $(POWER_BAD)/rates.tsv
	! cmp -s $(POWER_RATES) $(POWER_BAD)/rates.tsv
	! scripts/power_groups.py $(POWER_RUN) $(POWER_NETLIST) $(POWER_BAD)/rates.tsv > $(POWER_BAD)/rates.log
	grep -E '^FAIL +rates against the netlist run' $(POWER_BAD)/rates.log

# This layout's power beside an earlier release's, by kind, unit and register group, at the standard grade.
# POWER_REFERENCE names a built checkout of the earlier release with its power run (signoff run signoff/tdmd.toml
# --only power,ir --out build/signoff/power_ir there).
POWER_REFERENCE ?= $(error POWER_REFERENCE must name a built checkout of the release to compare with)
POWER_REFERENCE_LABEL ?= 1.1
POWER_LABEL ?= 1.2
POWER_RUN_REFERENCE ?= $(POWER_REFERENCE)/build/signoff/power_ir
POWER_NETLIST_REFERENCE ?= $(POWER_REFERENCE)/build/final/tdmd.v
POWER_COMPARE = scripts/power_groups.py $(POWER_RUN_REFERENCE) $(POWER_NETLIST_REFERENCE) $(POWER_RATES) \
    --labels $(POWER_REFERENCE_LABEL) $(POWER_LABEL) --compare
COMPARE_BAD := $(BUILD_DIR)/power_compare_bad
.PHONY: power-compare power-compare-bad

power-compare:
	$(POWER_COMPARE) $(POWER_RUN) $(POWER_NETLIST)

# The comparison must fail on a copy of the gated run's power table with one flip-flop's power doubled, naming
# that flip-flop, and on a copy of its report with another workload.
power-compare-bad:
	rm -rf $(COMPARE_BAD) && mkdir -p $(COMPARE_BAD)/flop/power $(COMPARE_BAD)/workload
	ln -s $(abspath $(POWER_RUN))/report.json $(abspath $(POWER_RUN))/activity $(COMPARE_BAD)/flop/
	awk -F '\t' -v OFS='\t' -v CONVFMT=%.17g 'index($$1, "u_datapath0.u_output.soft_word_q[0]$$") == 1 { $$3 *= 2; $$4 *= 2; $$5 *= 2; $$6 = $$3 + $$4 + $$5 } 1' $(POWER_RUN)/power/instances.tsv > $(COMPARE_BAD)/flop/power/instances.tsv
	! cmp -s $(POWER_RUN)/power/instances.tsv $(COMPARE_BAD)/flop/power/instances.tsv
	! $(POWER_COMPARE) $(COMPARE_BAD)/flop $(POWER_NETLIST) > $(COMPARE_BAD)/flop.log
	grep -E '^FAIL +$(POWER_LABEL) flip-flops against sequential_power_mw: .*u_datapath0\.u_output\.soft_word_q\[0\]' $(COMPARE_BAD)/flop.log
	ln -s $(abspath $(POWER_RUN))/power $(abspath $(POWER_RUN))/activity $(COMPARE_BAD)/workload/
	sed -E 's/"workload_ns": [0-9][0-9.e+-]*/"workload_ns": 1000.0/' $(POWER_RUN)/report.json > $(COMPARE_BAD)/workload/report.json
	! cmp -s $(POWER_RUN)/report.json $(COMPARE_BAD)/workload/report.json
	! $(POWER_COMPARE) $(COMPARE_BAD)/workload $(POWER_NETLIST) > $(COMPARE_BAD)/workload.log
	grep -E '^FAIL +workload' $(COMPARE_BAD)/workload.log

# ---------------------------------------------------------------------------
# Own sign-off checks: scan shift, unknown values after reset, layout targets
# ---------------------------------------------------------------------------

FINAL_DEF ?= $(BUILD_DIR)/final/tdmd.def
FINAL_NETLIST ?= $(BUILD_DIR)/final/tdmd.v
FINAL_SPEF ?=
SCAN_CHAINS ?= $(BUILD_DIR)/place/scan_chains.txt
SPARE_MAP ?= $(BUILD_DIR)/place/spare_map.tsv
XCHECK_DESIGN ?=
CHECKS_DIR := $(BUILD_DIR)/checks

.PHONY: own-checks scan-sim scan-sim-bad xcheck-sim xcheck-sim-bad check-targets check-targets-bad

own-checks: scan-sim xcheck-sim check-targets clock-latency

scan-sim:
	scripts/scan_shift_sim.py --simulator $(SIM) --chains $(SCAN_CHAINS) --work $(CHECKS_DIR)/scan_sim $(FINAL_NETLIST)

# The simulation must fail when the report gives chain 2 one flop more than it has, and when scan_out[3] is inverted
# (its port buffer, which drives the port's net directly or through an assign, becomes an inverter).
scan-sim-bad:
	rm -rf $(CHECKS_DIR)/scan_sim_bad
	mkdir -p $(CHECKS_DIR)/scan_sim_bad
	awk '$$1 == 2 { $$3 += 1 } 1' $(SCAN_CHAINS) > $(CHECKS_DIR)/scan_sim_bad/scan_chains.txt
	! scripts/scan_shift_sim.py --simulator $(SIM) --chains $(CHECKS_DIR)/scan_sim_bad/scan_chains.txt \
	    --work $(CHECKS_DIR)/scan_sim_bad/long $(FINAL_NETLIST) > $(CHECKS_DIR)/scan_sim_bad/long.log
	grep -E '^FAIL +chain 2 .*follows length' $(CHECKS_DIR)/scan_sim_bad/long.log
	perl -0pe 'my $$net = /assign scan_out\[3\] = (\w+);/ ? $$1 : "scan_out\\[3\\]"; \
	    s/sg13g2_buf_(\d+)(\s[^;]*?)\.X\($$net\)/sg13g2_inv_$$1$$2.Y($$net)/' $(FINAL_NETLIST) \
	    > $(CHECKS_DIR)/scan_sim_bad/inverted.v
	! cmp -s $(FINAL_NETLIST) $(CHECKS_DIR)/scan_sim_bad/inverted.v
	! scripts/scan_shift_sim.py --simulator $(SIM) --chains $(SCAN_CHAINS) \
	    --work $(CHECKS_DIR)/scan_sim_bad/inverted $(CHECKS_DIR)/scan_sim_bad/inverted.v > $(CHECKS_DIR)/scan_sim_bad/inverted.log
	grep -E '^FAIL +chain 3 .*other polarity' $(CHECKS_DIR)/scan_sim_bad/inverted.log

# on the RTL, or on a netlist given as XCHECK_DESIGN
xcheck-sim:
	scripts/xcheck_sim.py --simulator $(SIM) --work $(CHECKS_DIR)/xcheck_sim $(XCHECK_DESIGN)

# The check must fail on a copy of the RTL whose slot error bit, which only a reset or a clear sets to 0, has lost
# its reset. (A register behind a clock gate makes no such case: its gate's output rises from unknown to high at
# the start, which the simulator takes as an edge that loads a known value.)
xcheck-sim-bad:
	rm -rf $(CHECKS_DIR)/xcheck_bad
	mkdir -p $(CHECKS_DIR)/xcheck_bad
	cp -r rtl $(CHECKS_DIR)/xcheck_bad/rtl
	sed -i "/^ *slot_error <= 1'b0;/d" $(CHECKS_DIR)/xcheck_bad/rtl/tdmd_input.sv
	! cmp -s rtl/tdmd_input.sv $(CHECKS_DIR)/xcheck_bad/rtl/tdmd_input.sv
	! scripts/xcheck_sim.py --simulator $(SIM) --work $(CHECKS_DIR)/xcheck_bad/sim \
	    $(addprefix $(CHECKS_DIR)/xcheck_bad/,$(RTL_FILES)) > $(CHECKS_DIR)/xcheck_bad/result.log
	grep -E '^FAIL +prdata' $(CHECKS_DIR)/xcheck_bad/result.log

# The locked bench in the four-state simulator, which starts from unknown values, on each design.
.PHONY: bench-sim bench-sim-1k bench-sim-b0 bench-sim-bad
DIVERSITY_FILE := $(filter %/tdmd_diversity.sv,$(RTL_FILES))

bench-sim:
	$(BENCH_SIM) design.json $(CHECKS_DIR)/bench_sim

bench-sim-1k:
	$(BENCH_SIM) design_1k.json $(CHECKS_DIR)/bench_sim_1k

bench-sim-b0:
	$(BENCH_SIM) design_b0.json $(CHECKS_DIR)/bench_sim_b0

# The runs must fail on a copy of the RTL whose diversity assertions are switched off by the reset alone, which is
# unknown at the first clk_dmd edges.
bench-sim-bad:
	rm -rf $(CHECKS_DIR)/bench_sim_bad
	mkdir -p $(CHECKS_DIR)/bench_sim_bad
	cp -r rtl $(CHECKS_DIR)/bench_sim_bad/rtl
	sed -i "s/disable iff (rst_n !== 1'b1)/disable iff (!rst_n)/" $(CHECKS_DIR)/bench_sim_bad/$(DIVERSITY_FILE)
	! cmp -s $(DIVERSITY_FILE) $(CHECKS_DIR)/bench_sim_bad/$(DIVERSITY_FILE)
	! BENCH_RTL="$(addprefix $(CHECKS_DIR)/bench_sim_bad/,$(RTL_FILES))" \
	    $(BENCH_SIM) $(DESIGN_FILE) $(CHECKS_DIR)/bench_sim_bad/runs reset_apb > $(CHECKS_DIR)/bench_sim_bad/result.log
	grep -E '^test=reset_apb,seed=7 +FAIL' $(CHECKS_DIR)/bench_sim_bad/result.log

check-targets:
	$(call run,TARGETS_DESIGN=$(DESIGN) FINAL_DEF=$(FINAL_DEF) FINAL_SPEF=$(FINAL_SPEF) SPARE_MAP=$(SPARE_MAP) $(VIEWER) scripts/check_targets.tcl,$(CHECKS_DIR)/check_targets.log)
	grep -E '^(PASS|FAIL|OPEN|INFO) ' $(CHECKS_DIR)/check_targets.log

# The check must fail on a layout whose spare flops lost their names, on one where a flop behind the holding
# register's clock gate is named as a spare, on one whose spare gates lost their names, on one whose pclk spares
# away from control lost their names and with no pending file, and on a pending row whose item passes.
TARGETS_BAD := $(CHECKS_DIR)/check_targets_bad
check_targets_bad = ! TARGETS_DESIGN=$(DESIGN) FINAL_DEF=$(1) SPARE_MAP=$(SPARE_MAP) $(2) $(VIEWER) scripts/check_targets.tcl > $(3) 2>&1

check-targets-bad:
	mkdir -p $(TARGETS_BAD)
	sed -e 's/spare_flop_/extra_flop_/g' $(FINAL_DEF) > $(TARGETS_BAD)/tdmd.def
	! cmp -s $(FINAL_DEF) $(TARGETS_BAD)/tdmd.def
	$(call check_targets_bad,$(TARGETS_BAD)/tdmd.def,,$(TARGETS_BAD)/check_targets.log)
	grep -E '^FAIL +clk_dmd spare flop within 150 um +no spare flops' $(TARGETS_BAD)/check_targets.log
	sed -e 's/u_cdc\.holding_lock/u_cdc.spare_holding_lock/g' $(FINAL_DEF) > $(TARGETS_BAD)/gated.def
	! cmp -s $(FINAL_DEF) $(TARGETS_BAD)/gated.def
	$(call check_targets_bad,$(TARGETS_BAD)/gated.def,,$(TARGETS_BAD)/gated.log)
	grep -E '^FAIL +spare flops on free clock leaves .*spare_holding_lock.*sg13g2_slgcp_1' $(TARGETS_BAD)/gated.log
	sed -e 's/spare_gate_/extra_gate_/g' $(FINAL_DEF) > $(TARGETS_BAD)/gates.def
	! cmp -s $(FINAL_DEF) $(TARGETS_BAD)/gates.def
	$(call check_targets_bad,$(TARGETS_BAD)/gates.def,,$(TARGETS_BAD)/gates.log)
	grep -E '^FAIL +spare gate within 150 um +no spare gates' $(TARGETS_BAD)/gates.log
	awk -F'\t' '$$5 ~ /^pclk[0-9]/ { print "s/\\<" $$1 "\\>/extra_" $$1 "/g" }' $(SPARE_MAP) > $(TARGETS_BAD)/pclk.sed
	sed -f $(TARGETS_BAD)/pclk.sed $(FINAL_DEF) > $(TARGETS_BAD)/pclk.def
	: > $(TARGETS_BAD)/no_pending
	$(call check_targets_bad,$(TARGETS_BAD)/pclk.def,PENDING_FILE=$(TARGETS_BAD)/no_pending,$(TARGETS_BAD)/pclk.log)
	grep -E '^FAIL +pclk spare flop within 150 um .* [1-9][0-9]* registers beyond' $(TARGETS_BAD)/pclk.log
	echo 'check_targets/$(DESIGN)/spare_area  listed although met' > $(TARGETS_BAD)/met_pending
	$(call check_targets_bad,$(FINAL_DEF),PENDING_FILE=$(TARGETS_BAD)/met_pending,$(TARGETS_BAD)/met.log)
	grep -E '^FAIL +pending row +check_targets/$(DESIGN)/spare_area .* does not fail' $(TARGETS_BAD)/met.log

# ---------------------------------------------------------------------------
# The standard block as released: its synthesized netlist by digest, and its GDS on every layer against a build of
# release 1.2 (commit 498991c) named by IDENTITY_REFERENCE, a build folder of that checkout (run r23)
# ---------------------------------------------------------------------------
NETLIST_DIGEST := runs/standard_netlist.sha256
DERIVATIVE_DIGEST := runs/derivative_netlist.sha256
IDENTITY_DIR := $(BUILD_DIR)/identity
# By default the reference is built here from the commit's own files, with none of this make's settings.
IDENTITY_COMMIT := 498991c
IDENTITY_SOURCE := $(IDENTITY_DIR)/release_1.2
IDENTITY_REFERENCE ?= $(IDENTITY_SOURCE)/build
IDENTITY_CLEAN_ENV := env -u BUILD_DIR -u DMD_PERIOD -u DESIGN_FILE -u FLOW_SETTINGS -u SRAM_MASTER -u RESERVE_SDC \
    -u PNR_HOOKS -u MAKEFLAGS -u MAKELEVEL -u MFLAGS

$(IDENTITY_SOURCE)/build/final/tdmd.gds:
	rm -rf $(IDENTITY_SOURCE) && mkdir -p $(IDENTITY_SOURCE)
	git archive $(IDENTITY_COMMIT) | tar -x -C $(IDENTITY_SOURCE)
	$(IDENTITY_CLEAN_ENV) $(MAKE) -C $(IDENTITY_SOURCE) gds > $(IDENTITY_DIR)/release_1.2.log 2>&1 \
	    || { tail -20 $(IDENTITY_DIR)/release_1.2.log; exit 1; }
XOR_EVERY_LAYER = $(PYTHON_EXE) scripts/xor_base_layers.py --every-layer

.PHONY: netlist-digest identity identity-bad

# Each design's A0 netlist against its recorded digest: the standard block's of release 1.2, the derivative's of
# release 1.4.
netlist-digest: $(SYNTH_NETLIST)
	test "$(DESIGN)" != b0
	echo "$$(grep -v '^#' $(if $(filter 1k,$(DESIGN)),$(DERIVATIVE_DIGEST),$(NETLIST_DIGEST)) | cut -d' ' -f1)  $(SYNTH_NETLIST)" \
	    | sha256sum --check --strict

identity: $(SYNTH_NETLIST) $(FINAL_GDS) scripts/xor_base_layers.py scripts/compare_labels.py $(IDENTITY_REFERENCE)/final/tdmd.gds
	test "$(DESIGN)" = standard
	mkdir -p $(IDENTITY_DIR)
	sha256sum $(IDENTITY_REFERENCE)/synth/tdmd_synth.v $(SYNTH_NETLIST) | tee $(IDENTITY_DIR)/netlist.rpt
	test "$$(cut -d' ' -f1 $(IDENTITY_DIR)/netlist.rpt | sort -u | wc -l)" = 1
	$(XOR_EVERY_LAYER) $(IDENTITY_REFERENCE)/final/tdmd.gds $(FINAL_GDS) $(LAYER_MAP) $(LAYER_PROPERTIES) \
	    $(IDENTITY_DIR)/xor.rpt > $(IDENTITY_DIR)/xor.log 2>&1 || { tail -5 $(IDENTITY_DIR)/xor.log; exit 1; }
	head -1 $(IDENTITY_DIR)/xor.rpt; tail -1 $(IDENTITY_DIR)/xor.rpt
	$(COMPARE_LABELS) $(IDENTITY_REFERENCE)/final/tdmd.gds $(FINAL_GDS) > $(IDENTITY_DIR)/labels.rpt \
	    || { tail -5 $(IDENTITY_DIR)/labels.rpt; exit 1; }
	tail -1 $(IDENTITY_DIR)/labels.rpt

# The digest must fail on a netlist with one cell resized, and the XOR on a GDS without one Metal4 shape.
identity-bad: $(SYNTH_NETLIST) $(FINAL_GDS) scripts/xor_base_layers.py
	mkdir -p $(IDENTITY_DIR)/bad
	sed -e '0,/sg13g2_inv_1 /s//sg13g2_inv_2 /' $(SYNTH_NETLIST) > $(IDENTITY_DIR)/bad/tdmd_synth.v
	! cmp -s $(SYNTH_NETLIST) $(IDENTITY_DIR)/bad/tdmd_synth.v
	! grep -v '^#' $(NETLIST_DIGEST) | sed -e 's|  build/synth/|  $(IDENTITY_DIR)/bad/|' | sha256sum --check --strict
	$(PYTHON_EXE) -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    shapes = layout.top_cell().shapes(layout.find_layer(50, 0)); shapes.erase(next(iter(shapes.each()))); \
	    layout.write(sys.argv[2])" $(FINAL_GDS) $(IDENTITY_DIR)/bad/tdmd.gds
	! $(XOR_EVERY_LAYER) $(FINAL_GDS) $(IDENTITY_DIR)/bad/tdmd.gds $(LAYER_MAP) $(LAYER_PROPERTIES) \
	    $(IDENTITY_DIR)/bad/xor.rpt > $(IDENTITY_DIR)/bad/xor.log 2>&1
	grep -E '^FAIL +Metal4.drawing +50/0 ' $(IDENTITY_DIR)/bad/xor.rpt

# sign-off
# The quick run judges slack and electrical limits alone, at the fast grade, in a few minutes, between layouts.
# The project's own checks run first; sign-off runs whatever they give, and either failing fails the target.
# No recipe line that runs sign-off may call make, because make -n runs such lines.

# Both grades of the standard block are judged on one layout: tdmd at 8.51 ns and tdmd_135 at 7.407 ns, and each
# respin the same way. The standard block's make signs off the derivative and B0 too, and ends with both A0
# netlists' digests and the standard GDS's identity with release 1.2. At most four levels run side by
# side, each starting as one ends: six at once ran out of memory on a machine of 48 GB (run r27), four did not.
# Each level takes a few tens of minutes.
SIGNOFF_DIR := $(CURDIR)/$(BUILD_DIR)/signoff
SIGNOFF_JOBS ?= 4
# LEVEL:TREE:FOLDER for the levels $(1), run from the tree $(2) into $(3)
signoff_runs = $(foreach level,$(1),$(level):$(2):$(3))
SIGNOFF_RUNS = $(call signoff_runs,$(A0_LEVELS),$(CURDIR),$(SIGNOFF_DIR)) \
    $(call signoff_runs,$(A1_LEVELS),$(CURDIR)/$(A1_SRC),$(SIGNOFF_DIR))
SIGNOFF_LATER = $(call signoff_runs,$(A2_LEVELS),$(CURDIR)/$(A2_SRC),$(SIGNOFF_DIR))
# sign-off of the runs $(1), at most SIGNOFF_JOBS at a time, and the verdict line of each
run_levels = printf '%s\n' $(1) | tr ':' ' ' | xargs -P $(SIGNOFF_JOBS) -L 1 sh -c \
    'cd "$$1" && signoff run signoff/$$0.toml $(SIGNOFF_FLAGS) --out "$$2/$$0" > "$$2/$$0.log" 2>&1'; status=$$?; \
    for run in $(1); do level=$${run%%:*}; tail -1 $${run\#\#*:}/$$level.log; done; exit $$status
own_status = test "$$(cat $(1)/own_checks.status)" = 0 || { tail -5 $(1)/own_checks.log; exit 1; }

# The derivative's A0 goes between the standard respins, so that no more than two of its larger levels overlap,
# and B0's two levels come last.
ifeq ($(DESIGN),standard)
DERIVATIVE_DIR := $(BUILD_DIR)/1k
DERIVATIVE_MAKE = $(MAKE) DESIGN=1k BUILD_DIR=$(DERIVATIVE_DIR)
DERIVATIVE_SIGNOFF := $(CURDIR)/$(DERIVATIVE_DIR)/signoff
B0_DIR := $(BUILD_DIR)/b0
B0_MAKE = $(MAKE) DESIGN=b0 BUILD_DIR=$(B0_DIR)
B0_SIGNOFF := $(CURDIR)/$(B0_DIR)/signoff
SIGNOFF_RUNS += $(call signoff_runs,tdmd_1k,$(CURDIR),$(DERIVATIVE_SIGNOFF)) $(SIGNOFF_LATER) \
    $(call signoff_runs,tdmd_1k_a1,$(CURDIR)/$(DERIVATIVE_DIR)/a1/src,$(DERIVATIVE_SIGNOFF)) \
    $(call signoff_runs,tdmd_1k_a2,$(CURDIR)/$(DERIVATIVE_DIR)/a2/src,$(DERIVATIVE_SIGNOFF)) \
    $(call signoff_runs,tdmd_b0 tdmd_b0_135,$(CURDIR),$(B0_SIGNOFF))
else ifeq ($(DESIGN),1k)
SIGNOFF_RUNS += $(SIGNOFF_LATER)
endif

signoff: signoff-inputs
ifeq ($(DESIGN),standard)
	$(DERIVATIVE_MAKE) signoff-inputs
	$(B0_MAKE) signoff-inputs
	mkdir -p $(DERIVATIVE_SIGNOFF); $(DERIVATIVE_MAKE) own-checks > $(DERIVATIVE_SIGNOFF)/own_checks.log 2>&1; \
	    echo $$? > $(DERIVATIVE_SIGNOFF)/own_checks.status
	mkdir -p $(B0_SIGNOFF); $(B0_MAKE) own-checks > $(B0_SIGNOFF)/own_checks.log 2>&1; echo $$? > $(B0_SIGNOFF)/own_checks.status
endif
	mkdir -p $(SIGNOFF_DIR); $(MAKE) own-checks > $(SIGNOFF_DIR)/own_checks.log 2>&1; echo $$? > $(SIGNOFF_DIR)/own_checks.status
	$(call run_levels,$(SIGNOFF_RUNS))
ifneq ($(DESIGN),b0)
	$(MAKE) a1-reserve
endif
	$(call own_status,$(SIGNOFF_DIR))
ifneq ($(DESIGN),b0)
	$(MAKE) a1-own-checks
	$(MAKE) a2-own-checks
endif
ifeq ($(DESIGN),standard)
	$(DERIVATIVE_MAKE) a1-reserve
	$(call own_status,$(DERIVATIVE_SIGNOFF))
	$(DERIVATIVE_MAKE) a1-own-checks
	$(DERIVATIVE_MAKE) a2-own-checks
	$(call own_status,$(B0_SIGNOFF))
	$(MAKE) $(HANDOFF_LEF)
	$(B0_MAKE) b0-own-checks
	$(MAKE) netlist-digest
	$(DERIVATIVE_MAKE) netlist-digest
	$(MAKE) identity
endif

# A1 reserves on the extraction of the last whole sign-off run
a1-reserve:
	$(call run,$(PNR) flow/a1_signoff.tcl,$(BUILD_DIR)/final/a1_signoff.log)
	cat $(BUILD_DIR)/final/a1_reserve_signoff.rpt

signoff-quick: $(FINAL_GDS)
	mkdir -p $(BUILD_DIR)/signoff
	signoff run signoff/tdmd_135.toml --only slack,electrical --out $(BUILD_DIR)/signoff/quick > $(BUILD_DIR)/signoff/quick.log 2>&1; \
	    status=$$?; tail -3 $(BUILD_DIR)/signoff/quick.log; exit $$status

# ---------------------------------------------------------------------------
# A1: the metal-only respin, an ECO on A0's routed database
# ---------------------------------------------------------------------------
# The frozen tree stays as it is. A1's RTL, model and bench changes are patches, one set for each change, that
# apply in order to a copy of the tree in build/a1/src, and A1's synthesis, layout and sign-off take their
# sources from that copy. A1's own record of sign-off figures replaces A0's there. A second copy with the erasure
# alone, in build/a1/erasure/src, holds the erasure's own model and bench cases and is the reference of the
# erasure step's proof.
A1_DIR := $(BUILD_DIR)/a1
A1_SRC := $(A1_DIR)/src
A1_ERASURE_PATCHES := $(addprefix eco/a1/erasure/,rtl.patch model.patch bench.patch)
A1_LOCK_LOSS_PATCHES := $(addprefix eco/a1/lock_loss/,rtl.patch model.patch bench.patch)
A1_PATCHES := $(A1_ERASURE_PATCHES) $(A1_LOCK_LOSS_PATCHES)
A1_PATCHED := $(A1_SRC)/.patched
A1_ERASURE_DIR := $(A1_DIR)/erasure
A1_ERASURE_SRC := $(A1_ERASURE_DIR)/src
A1_ERASURE_PATCHED := $(A1_ERASURE_SRC)/.patched
A1_TREE := $(RTL_FILES) design.json design_135.json design_1k.json Makefile $(wildcard model/*.py model/*.mk tb/* tests/*.sv signoff/*.toml constraints/*.sdc tools/*)
A1_SYNTH := $(A1_DIR)/synth/tdmd_synth.v
A1_DB := $(A1_DIR)/tdmd.odb
A1_ERASURE_NETLIST := $(A1_DIR)/tdmd_erasure.v
A1_GDS := $(A1_DIR)/final/tdmd.gds
LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
LAYER_PROPERTIES := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp

.PHONY: a1 a1-spare-use a1-src a1-early a1-equiv a1-equiv-bad a1-equiv-erasure a1-equiv-erasure-bad a1-xor a1-xor-bad a1-own-checks \
    a1-signoff a1-handoff

a1: $(A1_GDS)
a1-src: $(A1_PATCHED) $(A1_ERASURE_PATCHED)


# copy of the tree in $(1) with the patches $(2) applied in order
define patched_copy
rm -rf $(1)
mkdir -p $(1)
tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(1)
cd $(1) && for patch in $(2); do patch -p1 --no-backup-if-mismatch < $$patch || exit 1; done
endef

$(A1_PATCHED): $(A1_PATCHES) $(wildcard eco/a1/signoff.csv) $(A1_TREE)
	$(call patched_copy,$(A1_SRC),$(A1_PATCHES))
	if [ -f eco/a1/signoff.csv ]; then cp eco/a1/signoff.csv $(A1_SRC)/runs/signoff.csv; fi
	$(MAKE) -C $(A1_SRC) model
	touch $@

$(A1_ERASURE_PATCHED): $(A1_ERASURE_PATCHES) $(A1_TREE)
	$(call patched_copy,$(A1_ERASURE_SRC),$(A1_ERASURE_PATCHES))
	$(MAKE) -C $(A1_ERASURE_SRC) model
	touch $@

$(A1_SYNTH): $(A1_PATCHED)
	$(MAKE) -C $(A1_SRC) BUILD_DIR=$(CURDIR)/$(A1_DIR) synth

# The ECO writes the netlist of its erasure step on the way.
$(A1_DB) $(A1_ERASURE_NETLIST) &: $(ROUTE_DB) flow/eco_a1.tcl flow/eco_spares.tcl flow/reports.tcl $(FLOW_COMMON) $(SDC_FILES)
	$(call run,$(PNR) flow/eco_a1.tcl,$(A1_DIR)/eco.log)
	cat $(A1_DIR)/route_summary.rpt $(A1_DIR)/slack.rpt

$(A1_GDS): $(A1_DB) flow/gds.py
	mkdir -p $(A1_DIR)/final
	cp $(A1_DIR)/tdmd.def $(A1_DIR)/tdmd.v $(A1_DIR)/tdmd.spef $(A1_DIR)/final/
	$(call run,$(PYTHON_EXE) flow/gds.py $(A1_DIR)/final/tdmd.def $@,$(A1_DIR)/final/gds.log)

# A1's netlist against A1's RTL, and against A0's RTL, which it must not match
a1-equiv: $(A1_DB) $(A1_PATCHED)
	cd $(A1_SRC) && BUILD_DIR=$(CURDIR)/$(A1_DIR) $(CURDIR)/$(EQUIV) $(CURDIR)/$(A1_DIR)/tdmd.v $(CURDIR)/$(BUILD_DIR)/synth/stages \
	    > $(CURDIR)/$(A1_DIR)/equiv.log 2>&1 || { tail -5 $(CURDIR)/$(A1_DIR)/equiv.log; exit 1; }
	tail -1 $(A1_DIR)/equiv.log

a1-equiv-bad: $(A1_DB)
	! BUILD_DIR=$(A1_DIR)/equiv_a0 $(EQUIV) $(A1_DIR)/tdmd.v $(BUILD_DIR)/synth/stages > $(A1_DIR)/equiv_a0.log 2>&1
	grep -E '^EQUIVALENCE FAIL' $(A1_DIR)/equiv_a0.log

# The netlist after the erasure step against the RTL with the erasure alone, and A1's final netlist against the
# same RTL, which it must not match.
a1-equiv-erasure: $(A1_ERASURE_NETLIST) $(A1_ERASURE_PATCHED)
	cd $(A1_ERASURE_SRC) && BUILD_DIR=$(CURDIR)/$(A1_ERASURE_DIR) $(CURDIR)/$(EQUIV) $(CURDIR)/$(A1_ERASURE_NETLIST) \
	    $(CURDIR)/$(BUILD_DIR)/synth/stages > $(CURDIR)/$(A1_ERASURE_DIR)/equiv.log 2>&1 \
	    || { tail -5 $(CURDIR)/$(A1_ERASURE_DIR)/equiv.log; exit 1; }
	tail -1 $(A1_ERASURE_DIR)/equiv.log

a1-equiv-erasure-bad: $(A1_DB) $(A1_ERASURE_PATCHED)
	cd $(A1_ERASURE_SRC) && ! BUILD_DIR=$(CURDIR)/$(A1_ERASURE_DIR)/equiv_a1 $(CURDIR)/$(EQUIV) $(CURDIR)/$(A1_DIR)/tdmd.v \
	    $(CURDIR)/$(BUILD_DIR)/synth/stages > $(CURDIR)/$(A1_ERASURE_DIR)/equiv_a1.log 2>&1
	grep -E '^EQUIVALENCE FAIL' $(A1_ERASURE_DIR)/equiv_a1.log

# Every layer below Metal1 must match A0's.
a1-xor: $(A1_GDS) $(FINAL_GDS) scripts/xor_base_layers.py
	$(PYTHON_EXE) scripts/xor_base_layers.py $(FINAL_GDS) $(A1_GDS) $(LAYER_MAP) $(LAYER_PROPERTIES) $(A1_DIR)/xor.rpt > $(A1_DIR)/xor.log 2>&1 \
	    || { tail -5 $(A1_DIR)/xor.log; exit 1; }
	tail -1 $(A1_DIR)/xor.rpt

# The XOR must fail on a copy of A1 with one spare NAND moved by a site.
a1-xor-bad: $(A1_GDS) $(FINAL_GDS) scripts/xor_base_layers.py
	mkdir -p $(A1_DIR)/xor_bad
	$(PYTHON_EXE) -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    inst = next(i for i in layout.top_cell().each_inst() if i.cell.name == 'sg13g2_nand2_1'); \
	    inst.transform(db.Trans(480, 0)); layout.write(sys.argv[2])" $(A1_GDS) $(A1_DIR)/xor_bad/tdmd.gds
	! $(PYTHON_EXE) scripts/xor_base_layers.py $(FINAL_GDS) $(A1_DIR)/xor_bad/tdmd.gds $(LAYER_MAP) $(LAYER_PROPERTIES) \
	    $(A1_DIR)/xor_bad/xor.rpt > $(A1_DIR)/xor_bad/xor.log 2>&1
	grep -E '^FAIL +Activ.drawing +1/0 ' $(A1_DIR)/xor_bad/xor.rpt

a1-handoff: $(A1_GDS)
	$(MAKE) handoff handoff-check HANDOFF_RELEASE=a1 HANDOFF_DIR=$(A1_DIR)/handoff HANDOFF_FINAL=$(A1_DIR)/final HANDOFF_DB=$(A1_DB)

a1-spare-use: $(A1_DB) scripts/spare_use.py
	python3 scripts/spare_use.py $(BUILD_DIR)/route/tdmd.v $(A1_DIR)/tdmd.v $(A1_DIR)/spares_used.tsv > $(A1_DIR)/spare_use.rpt \
	    || { tail -5 $(A1_DIR)/spare_use.rpt; exit 1; }
	tail -1 $(A1_DIR)/spare_use.rpt

a1-own-checks: a1-xor a1-labels a1-equiv-erasure a1-equiv a1-spare-use
	$(MAKE) scan-sim FINAL_NETLIST=$(A1_DIR)/final/tdmd.v CHECKS_DIR=$(A1_DIR)/checks
	$(MAKE) xcheck-sim XCHECK_DESIGN=$(CURDIR)/$(A1_DIR)/final/tdmd.v CHECKS_DIR=$(A1_DIR)/checks

# A1's constraints on the respin's own layout. Its synthesized netlist will not serve, because the scan chains are
# stitched after global placement and the scan ports' bounds would match no path there.
a1-early: $(A1_DB) $(A1_PATCHED)
	cd $(A1_SRC) && for level in $(A1_LEVELS); do \
	    signoff run signoff/$$level.toml --early $(CURDIR)/$(A1_DIR)/tdmd.def --out $(CURDIR)/$(BUILD_DIR)/signoff/$$level.early || exit 1; \
	done

a1-signoff: $(A1_GDS) $(A1_SYNTH) $(A1_PATCHED)
	mkdir -p $(BUILD_DIR)/signoff
	$(call run_levels,$(call signoff_runs,$(A1_LEVELS),$(CURDIR)/$(A1_SRC),$(SIGNOFF_DIR)))

# ---------------------------------------------------------------------------
# A2: the second metal-only respin, an ECO on A1's routed database
# ---------------------------------------------------------------------------

# A2's patches apply after A1's six to a copy of the tree in build/a2/src, from which A2's synthesis, proofs and
# sign-off take their sources. The ECO takes A1's routed database and the spares that A1 left.
A2_DIR := $(BUILD_DIR)/a2
A2_SRC := $(A2_DIR)/src
A2_PATCHES := $(A1_PATCHES) $(addprefix eco/a2/,rtl.patch model.patch bench.patch)
A2_PATCHED := $(A2_SRC)/.patched
A2_SYNTH := $(A2_DIR)/synth/tdmd_synth.v
A2_DB := $(A2_DIR)/tdmd.odb
A2_GDS := $(A2_DIR)/final/tdmd.gds
A2_LEVELS := $(patsubst %_a1,%_a2,$(patsubst %_a1_135,%_a2_135,$(A1_LEVELS)))

.PHONY: a2 a2-src a2-equiv a2-equiv-a1 a2-equiv-dm-slot a2-xor a2-layers a2-spare-use a2-spare-use-bad a2-own-checks \
    a2-early a2-signoff a2-handoff

a2: $(A2_GDS)
a2-src: $(A2_PATCHED)

# Sign-off judges the respins beside A0, so they are built first.
ifeq ($(DESIGN),b0)
signoff-inputs: $(FINAL_GDS)
else
signoff-inputs: $(FINAL_GDS) $(A1_GDS) $(A1_SYNTH) $(A1_PATCHED) $(A2_GDS) $(A2_SYNTH) $(A2_PATCHED)
endif

$(A2_PATCHED): $(A2_PATCHES) $(wildcard eco/a2/signoff.csv) $(A1_TREE)
	$(call patched_copy,$(A2_SRC),$(A2_PATCHES))
	if [ -f eco/a2/signoff.csv ]; then cp eco/a2/signoff.csv $(A2_SRC)/runs/signoff.csv; fi
	$(MAKE) -C $(A2_SRC) model
	touch $@

$(A2_SYNTH): $(A2_PATCHED)
	$(MAKE) -C $(A2_SRC) BUILD_DIR=$(CURDIR)/$(A2_DIR) synth

$(A2_DB): $(A1_DB) flow/eco_a2.tcl flow/eco_spares.tcl flow/reports.tcl $(FLOW_COMMON) $(SDC_FILES)
	$(call run,$(PNR) flow/eco_a2.tcl,$(A2_DIR)/eco.log)
	cat $(A2_DIR)/route_summary.rpt $(A2_DIR)/paths.rpt $(A2_DIR)/slack.rpt

$(A2_GDS): $(A2_DB) flow/gds.py
	mkdir -p $(A2_DIR)/final
	cp $(A2_DIR)/tdmd.def $(A2_DIR)/tdmd.v $(A2_DIR)/tdmd.spef $(A2_DIR)/final/
	$(call run,$(PYTHON_EXE) flow/gds.py $(A2_DIR)/final/tdmd.def $@,$(A2_DIR)/final/gds.log)

# A2's netlist against the RTL with all three changes, against A1's RTL, which it must not match, and a copy of
# A2 that selects the lock bit by dm_slot against A2's RTL, which must not match either.
a2-equiv: $(A2_DB) $(A2_PATCHED)
	cd $(A2_SRC) && BUILD_DIR=$(CURDIR)/$(A2_DIR) $(CURDIR)/$(EQUIV) $(CURDIR)/$(A2_DIR)/tdmd.v $(CURDIR)/$(BUILD_DIR)/synth/stages \
	    > $(CURDIR)/$(A2_DIR)/equiv.log 2>&1 || { tail -5 $(CURDIR)/$(A2_DIR)/equiv.log; exit 1; }
	tail -1 $(A2_DIR)/equiv.log

a2-equiv-a1: $(A2_DB) $(A1_PATCHED)
	cd $(A1_SRC) && ! BUILD_DIR=$(CURDIR)/$(A2_DIR)/equiv_a1 $(CURDIR)/$(EQUIV) $(CURDIR)/$(A2_DIR)/tdmd.v \
	    $(CURDIR)/$(BUILD_DIR)/synth/stages > $(CURDIR)/$(A2_DIR)/equiv_a1.log 2>&1
	grep -E '^EQUIVALENCE FAIL' $(A2_DIR)/equiv_a1.log

a2-equiv-dm-slot: $(A2_DB) $(A2_PATCHED)
	cd $(A2_SRC) && ! BUILD_DIR=$(CURDIR)/$(A2_DIR)/equiv_dm_slot $(CURDIR)/$(EQUIV) $(CURDIR)/$(A2_DIR)/tdmd_dm_slot.v \
	    $(CURDIR)/$(BUILD_DIR)/synth/stages > $(CURDIR)/$(A2_DIR)/equiv_dm_slot.log 2>&1
	grep -E '^EQUIVALENCE FAIL' $(A2_DIR)/equiv_dm_slot.log

# every layer below Metal1 against A0
a2-xor: $(A2_GDS) $(FINAL_GDS) scripts/xor_base_layers.py
	$(PYTHON_EXE) scripts/xor_base_layers.py $(FINAL_GDS) $(A2_GDS) $(LAYER_MAP) $(LAYER_PROPERTIES) $(A2_DIR)/xor.rpt > $(A2_DIR)/xor.log 2>&1 \
	    || { tail -5 $(A2_DIR)/xor.log; exit 1; }
	tail -1 $(A2_DIR)/xor.rpt

# The layers that A2 changes from A1, each a mask: the XOR of every layer must have compared all of them.
a2-layers: $(A2_GDS) $(A1_GDS) scripts/xor_base_layers.py
	$(XOR_EVERY_LAYER) $(A1_GDS) $(A2_GDS) $(LAYER_MAP) $(LAYER_PROPERTIES) $(A2_DIR)/layers_a1.rpt > $(A2_DIR)/layers_a1.log 2>&1; \
	    test "$$(sed -n '1s/.*, \([0-9]*\) layers$$/\1/p' $(A2_DIR)/layers_a1.rpt)" = "$$(grep -cE '^(PASS|FAIL) +[^ ]+ +[0-9]+/[0-9]+ ' $(A2_DIR)/layers_a1.rpt)" \
	    && tail -1 $(A2_DIR)/layers_a1.rpt | grep -qE '^(PASS|FAIL): ' || { tail -5 $(A2_DIR)/layers_a1.log; exit 1; }
	echo "layers that differ from A1: $$(awk '$$1 == "FAIL" && $$3 ~ /\// { printf "%s ", $$2 }' $(A2_DIR)/layers_a1.rpt)"

# Only spares change their use: every other cell keeps its master, and the spares that take a function are the
# ones that the ECO lists.
a2-spare-use: $(A2_DB) scripts/spare_use.py
	python3 scripts/spare_use.py $(A1_DIR)/tdmd.v $(A2_DIR)/tdmd.v $(A2_DIR)/spares_used.tsv > $(A2_DIR)/spare_use.rpt \
	    || { tail -5 $(A2_DIR)/spare_use.rpt; exit 1; }
	tail -3 $(A2_DIR)/spare_use.rpt

# The check must fail on a spare list with one entry dropped.
a2-spare-use-bad: $(A2_DB) scripts/spare_use.py
	mkdir -p $(A2_DIR)/spare_use_bad
	sed -e '3d' $(A2_DIR)/spares_used.tsv > $(A2_DIR)/spare_use_bad/spares_used.tsv
	! python3 scripts/spare_use.py $(A1_DIR)/tdmd.v $(A2_DIR)/tdmd.v $(A2_DIR)/spare_use_bad/spares_used.tsv \
	    > $(A2_DIR)/spare_use_bad/spare_use.rpt
	grep -E '^FAIL' $(A2_DIR)/spare_use_bad/spare_use.rpt

# Every text label in the top cell of a respin must match A0's: string, layer, place, orientation and size.
COMPARE_LABELS := $(PYTHON_EXE) scripts/compare_labels.py --layers $(LAYER_PROPERTIES)

.PHONY: a1-labels a2-labels a1-labels-bad a2-labels-bad

a1-labels a2-labels: %-labels: $(BUILD_DIR)/%/final/tdmd.gds $(FINAL_GDS) scripts/compare_labels.py
	$(COMPARE_LABELS) $(FINAL_GDS) $< > $(BUILD_DIR)/$*/labels.rpt || { tail -5 $(BUILD_DIR)/$*/labels.rpt; exit 1; }
	tail -1 $(BUILD_DIR)/$*/labels.rpt

# The comparison must fail on a copy of the respin with the label of scan_out[7] moved by one database unit, and on
# one with that label renamed.
label_copy = $(PYTHON_EXE) -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
    label = next(s for s in layout.top_cell().shapes(layout.find_layer(30, 25)).each() if s.text_string == 'scan_out[7]'); \
    label.transform(db.Trans(1, 0)) if sys.argv[3] == 'move' else setattr(label, 'text_string', sys.argv[3]); \
    layout.write(sys.argv[2])"

a1-labels-bad a2-labels-bad: %-labels-bad: $(BUILD_DIR)/%/final/tdmd.gds $(FINAL_GDS) scripts/compare_labels.py
	mkdir -p $(BUILD_DIR)/$*/labels_bad
	$(label_copy) $< $(BUILD_DIR)/$*/labels_bad/moved.gds move
	! $(COMPARE_LABELS) $(FINAL_GDS) $(BUILD_DIR)/$*/labels_bad/moved.gds > $(BUILD_DIR)/$*/labels_bad/moved.rpt
	grep -E '^FAIL scan_out\[7\] on Metal3\.text 30/25: \(.*\) um.* -> \(.*\) um' $(BUILD_DIR)/$*/labels_bad/moved.rpt
	$(label_copy) $< $(BUILD_DIR)/$*/labels_bad/renamed.gds 'scan_out[8]'
	! $(COMPARE_LABELS) $(FINAL_GDS) $(BUILD_DIR)/$*/labels_bad/renamed.gds > $(BUILD_DIR)/$*/labels_bad/renamed.rpt
	grep -E '^FAIL scan_out\[8\] on Metal3\.text 30/25: only in the respin' $(BUILD_DIR)/$*/labels_bad/renamed.rpt

a2-own-checks: a2-xor a2-layers a2-equiv a2-equiv-a1 a2-equiv-dm-slot a2-spare-use a2-labels
	$(MAKE) scan-sim FINAL_NETLIST=$(A2_DIR)/final/tdmd.v CHECKS_DIR=$(A2_DIR)/checks
	$(MAKE) xcheck-sim XCHECK_DESIGN=$(CURDIR)/$(A2_DIR)/final/tdmd.v CHECKS_DIR=$(A2_DIR)/checks

a2-early: $(A2_DB) $(A2_PATCHED)
	cd $(A2_SRC) && for level in $(A2_LEVELS); do \
	    signoff run signoff/$$level.toml --early $(CURDIR)/$(A2_DIR)/tdmd.def --out $(CURDIR)/$(BUILD_DIR)/signoff/$$level.early || exit 1; \
	done

a2-handoff: $(A2_GDS)
	$(MAKE) handoff handoff-check HANDOFF_RELEASE=a2 HANDOFF_DIR=$(A2_DIR)/handoff HANDOFF_FINAL=$(A2_DIR)/final HANDOFF_DB=$(A2_DB)

a2-signoff: $(A2_GDS) $(A2_SYNTH) $(A2_PATCHED)
	mkdir -p $(BUILD_DIR)/signoff
	$(call run_levels,$(call signoff_runs,$(A2_LEVELS),$(CURDIR)/$(A2_SRC),$(SIGNOFF_DIR)))

# ---------------------------------------------------------------------------
# Hand-off package for the chip: layout, abstract, timing views, netlist, parasitics and constraints
# ---------------------------------------------------------------------------

# A1's package comes from the same rules, with its own final files and database (make a1-handoff).
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_FINAL ?= $(BUILD_DIR)/final
HANDOFF_DB ?= $(ROUTE_DB)
HANDOFF_RELEASE ?= a0
HANDOFF_CORNERS := slow typ fast
HANDOFF_THREADS ?= $(THREADS)
HANDOFF_LEF := $(HANDOFF_DIR)/tdmd.lef
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/tdmd_$(corner).lib)
# The constraints go once for each mode, functional grade and corner, with the period written in; A1's reserves
# stay at home. The derivative is offered at the standard grade alone.
ifeq ($(DESIGN),1k)
HANDOFF_MODES := func_117mhz shift
else
HANDOFF_MODES := func_117mhz func_135mhz shift
endif
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/tdmd_$(mode)_$(corner).sdc))
HANDOFF_COPIES := $(addprefix $(HANDOFF_DIR)/tdmd.,gds def v spef)
HANDOFF_VIEW_SDC := $(HANDOFF_DIR)/views/tdmd_func.sdc
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CELL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
# The views follow the final files but never start the layout flow, which `make gds` runs on its own.
HANDOFF_INPUTS := $(addprefix $(HANDOFF_FINAL)/tdmd.,def v spef)

# Sign-off times the slow corner at max RC and the fast one at min RC. It extracts once and scales every
# capacitance of that extraction, ground and coupling alike, by 1.12 and 0.88, with resistance left nominal.
# The views take their parasitics the same way, and the typical view stays at nominal.
RC_MAX_SCALE := 1.12
RC_MIN_SCALE := 0.88
HANDOFF_SPEF_slow := $(HANDOFF_DIR)/tdmd_rcmax.spef
HANDOFF_SPEF_typ := $(HANDOFF_DIR)/tdmd.spef
HANDOFF_SPEF_fast := $(HANDOFF_DIR)/tdmd_rcmin.spef
HANDOFF_SPEFS := $(HANDOFF_SPEF_slow) $(HANDOFF_SPEF_fast)

# A0's package holds the routed database and the spare map, and a respin's the XOR against A0 and the spares
# that the respin takes.
ifeq ($(DESIGN),b0)
SPARES_USED := $(BUILD_DIR)/route/spares_used.tsv
else
SPARES_USED := $(A1_DIR)/spares_used.tsv
endif
HANDOFF_DB_SUMMARY := $(HANDOFF_DIR)/views/database.txt
ifneq ($(filter $(HANDOFF_RELEASE),a1 a2),)
RESPIN_DIR := $(BUILD_DIR)/$(HANDOFF_RELEASE)
HANDOFF_OWN := $(HANDOFF_DIR)/xor.rpt $(HANDOFF_DIR)/tdmd_spares_used.tsv
HANDOFF_OWN_CHECKS := --xor $(HANDOFF_DIR)/xor.rpt --spares-list $(HANDOFF_DIR)/tdmd_spares_used.tsv
HANDOFF_CHECK_READS :=
else
HANDOFF_OWN := $(HANDOFF_DIR)/tdmd.odb $(HANDOFF_DIR)/tdmd_spares.tsv
HANDOFF_CHECK_READS := $(HANDOFF_DB_SUMMARY)
HANDOFF_OWN_CHECKS := --database $(HANDOFF_DB_SUMMARY) --spares $(HANDOFF_DIR)/tdmd_spares.tsv --chains $(SCAN_CHAINS) \
    --spares-used $(SPARES_USED)
endif

# Each hand-off SDC is held to sign-off's reading of its mode at the file's own corner: the project's constraints
# with the period of the file's grade, read on the package's netlist and parasitics.
HANDOFF_SIGNOFF_MODES := --mode func_117mhz=constraints/tdmd_func.sdc:8.51 --mode func_135mhz=constraints/tdmd_func.sdc:7.407 \
    --mode shift=constraints/tdmd_shift.sdc
CHECK_HANDOFF := $(PYTHON_EXE) scripts/check_handoff --def $(HANDOFF_FINAL)/tdmd.def --netlist $(HANDOFF_DIR)/tdmd.v \
    --spef $(HANDOFF_DIR)/tdmd.spef --spef-max $(HANDOFF_SPEF_slow) --spef-min $(HANDOFF_SPEF_fast) \
    --rc-max $(RC_MAX_SCALE) --rc-min $(RC_MIN_SCALE) --routed-def $(HANDOFF_DIR)/tdmd.def \
    --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) $(HANDOFF_SIGNOFF_MODES)
HANDOFF_CHECK_FILES := --lef $(HANDOFF_LEF) --gds $(HANDOFF_DIR)/tdmd.gds $(HANDOFF_OWN_CHECKS) $(addprefix --sdc ,$(HANDOFF_SDCS)) \
    $(HANDOFF_LIBS)

.PHONY: handoff handoff-check handoff-check-bad a1-handoff-check-bad a2-handoff-check-bad handoff-rc-shift

handoff: $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_COPIES) $(HANDOFF_SDCS) $(HANDOFF_SPEFS) $(HANDOFF_OWN)

$(addprefix $(HANDOFF_DIR)/tdmd.,gds def v spef): $(HANDOFF_DIR)/%: $(HANDOFF_FINAL)/%
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/tdmd.odb: $(HANDOFF_DB)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# The chip has neither the project's files nor the sign-off procedure, so each hand-off SDC has the common
# constraints written in and the port budgets' reference pins resolved, as sign-off finds them on this layout.
# Sign-off reads the constraints one corner a session and takes the register nearest the mean at that corner, a
# different one at each, so the package has one file for each corner. Sign-off reads the constraints in openroad,
# so the pins are found there too, on each corner's parasitics.
handoff_sdc = $(call run,DMD_PERIOD=$(2) SDC_SOURCE=$(1) SDC_OUTPUT=$@ SDC_DEF=$(HANDOFF_FINAL)/tdmd.def SDC_SPEF=$(HANDOFF_SPEF_$(3)) \
    SDC_CORNER=$(3) SDC_THREADS=$(HANDOFF_THREADS) openroad -exit flow/handoff_sdc.tcl,$(HANDOFF_DIR)/views/$(notdir $(basename $@)).log)
HANDOFF_SDC_INPUTS := $(HANDOFF_INPUTS) $(HANDOFF_SPEF_slow) $(HANDOFF_SPEF_typ) $(HANDOFF_SPEF_fast) constraints/tdmd_common.sdc \
    flow/handoff_sdc.tcl $(FLOW_COMMON)

$(HANDOFF_DIR)/tdmd_func_117mhz_%.sdc: constraints/tdmd_func.sdc $(HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,$<,8.51,$*)

$(HANDOFF_DIR)/tdmd_func_135mhz_%.sdc: constraints/tdmd_func.sdc $(HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,$<,7.407,$*)

$(HANDOFF_DIR)/tdmd_shift_%.sdc: constraints/tdmd_shift.sdc $(HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,$<,$(DMD_PERIOD),$*)

$(HANDOFF_SPEF_slow): $(HANDOFF_FINAL)/tdmd.spef flow/handoff_spef.py
	mkdir -p $(HANDOFF_DIR)
	python3 flow/handoff_spef.py $< $(RC_MAX_SCALE) $@

$(HANDOFF_SPEF_fast): $(HANDOFF_FINAL)/tdmd.spef flow/handoff_spef.py
	mkdir -p $(HANDOFF_DIR)
	python3 flow/handoff_spef.py $< $(RC_MIN_SCALE) $@

# The map names A1's use of each spare, so A1 is made before A0's package. A list older than A0's routed
# database would name the spares of an earlier layout, and stops the map.
# B0 has no respin, so its map names no use.
ifeq ($(DESIGN),b0)
$(SPARES_USED): $(ROUTE_DB)
	printf 'instance\tcell\tfunction\tx_um\ty_um\tdistance_um\n' > $@
endif

$(HANDOFF_DIR)/tdmd_spares.tsv: $(HANDOFF_FINAL)/tdmd.def $(SCAN_CHAINS) $(SPARES_USED) flow/handoff_spares.py
	test $(SPARES_USED) -nt $(ROUTE_DB) || { echo "FAIL $(SPARES_USED) is older than $(ROUTE_DB): make a1 first"; exit 1; }
	mkdir -p $(HANDOFF_DIR)
	python3 flow/handoff_spares.py --lef $(CELL_LEF) $(HANDOFF_FINAL)/tdmd.def $(SCAN_CHAINS) $(SPARES_USED) $@

$(A1_DIR)/xor.rpt: $(A1_GDS) $(FINAL_GDS) scripts/xor_base_layers.py
	$(MAKE) a1-xor

$(A2_DIR)/xor.rpt: $(A2_GDS) $(FINAL_GDS) scripts/xor_base_layers.py
	$(MAKE) a2-xor

$(HANDOFF_DIR)/xor.rpt: $(RESPIN_DIR)/xor.rpt
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/tdmd_spares_used.tsv: $(RESPIN_DIR)/spares_used.tsv
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DB_SUMMARY): $(HANDOFF_DIR)/tdmd.odb flow/handoff_database.tcl
	$(call run,VIEW_DB=$< VIEW_SUMMARY=$@ $(PNR) flow/handoff_database.tcl,$(HANDOFF_DIR)/views/database.log)

$(HANDOFF_LEF): $(HANDOFF_INPUTS) flow/handoff_abstract.tcl flow/handoff_lef.py
	$(call run,VIEW_DB=$(HANDOFF_DB) ABSTRACT_LEF=$(HANDOFF_DIR)/abstract/tdmd_raw.lef $(PNR) flow/handoff_abstract.tcl,$(HANDOFF_DIR)/abstract/abstract.log)
	$(PYTHON_EXE) flow/handoff_lef.py $(HANDOFF_DIR)/abstract/tdmd_raw.lef $(HANDOFF_FINAL)/tdmd.def $(TECH_LEF) $@

# The views are timed without the drivers that the common constraints name, since those come from the slow
# library and would add their delay to every arc at every corner.
$(HANDOFF_VIEW_SDC): $(SDC_FILES)
	mkdir -p $(dir $@)
	sed -e '/set_driving_cell/d' constraints/tdmd_common.sdc > $(dir $@)tdmd_common.sdc
	sed -e 's|constraints/tdmd_common.sdc|$(dir $@)tdmd_common.sdc|' constraints/tdmd_func.sdc > $@

# one session for each corner, with the parasitics of its RC
timing_view = $(call run,VIEW_DB=$(HANDOFF_DB) VIEW_SPEF=$(2) VIEW_CORNER=$(1) VIEW_SDC=$(HANDOFF_VIEW_SDC) VIEW_LIB=$(3) \
    VIEW_THREADS=$(HANDOFF_THREADS) $(PNR) flow/handoff_timing.tcl,$(4))

.SECONDEXPANSION:
$(HANDOFF_DIR)/tdmd_%.lib: $(HANDOFF_INPUTS) $$(HANDOFF_SPEF_$$*) $(HANDOFF_VIEW_SDC) flow/handoff_timing.tcl $(FLOW_COMMON)
	$(call timing_view,$*,$(HANDOFF_SPEF_$*),$@,$(HANDOFF_DIR)/views/timing_$*.log)

handoff-check: handoff $(HANDOFF_CHECK_READS) scripts/check_handoff
	$(CHECK_HANDOFF) $(HANDOFF_CHECK_FILES)

# The check must fail on a copy of the abstract with a Metal3 obstruction over the notch, on a GDS whose top
# cell has another name, on constraints that lack the max output delay of scan_out[7], on the shift constraints
# as the project keeps them, which source files that the package lacks, on the slow func file in the typical one's
# place, whose registers are another corner's, and on a fast func file with the symbol inputs' max delay 3 ps
# longer. A0's must fail on a spare map with one
# row moved by a site, a respin's on an XOR report whose verdict line names a difference.
HANDOFF_BAD := $(HANDOFF_DIR)/bad
check_bad = ! $(CHECK_HANDOFF) $(subst $(1),$(2),$(HANDOFF_CHECK_FILES)) > $(3)

ifneq ($(filter $(HANDOFF_RELEASE),a1 a2),)
define handoff_bad_own
	sed -e '$$s/^PASS: 0 layers/FAIL: 1 layers/' $(HANDOFF_DIR)/xor.rpt > $(HANDOFF_BAD)/xor.rpt
	! cmp -s $(HANDOFF_DIR)/xor.rpt $(HANDOFF_BAD)/xor.rpt
	$(call check_bad,$(HANDOFF_DIR)/xor.rpt,$(HANDOFF_BAD)/xor.rpt,$(HANDOFF_BAD)/check_xor.log)
	grep -E '^FAIL +XOR against A0: verdict line is a pass +FAIL: 1 layers' $(HANDOFF_BAD)/check_xor.log
endef
else
define handoff_bad_own
	awk -F '\t' -v OFS='\t' '$$1 == "spare_gate_1" { $$3 = sprintf("%.3f", $$3 + 0.48) } 1' $(HANDOFF_DIR)/tdmd_spares.tsv \
	    > $(HANDOFF_BAD)/tdmd_spares.tsv
	! cmp -s $(HANDOFF_DIR)/tdmd_spares.tsv $(HANDOFF_BAD)/tdmd_spares.tsv
	$(call check_bad,$(HANDOFF_DIR)/tdmd_spares.tsv,$(HANDOFF_BAD)/tdmd_spares.tsv,$(HANDOFF_BAD)/check_spares.log)
	grep -E '^FAIL +spare map: place and orientation as in the DEF +spare_gate_1$$' $(HANDOFF_BAD)/check_spares.log
endef
endif

handoff-check-bad: handoff $(HANDOFF_CHECK_READS) scripts/check_handoff
	mkdir -p $(HANDOFF_BAD)
	awk '/^  OBS/ { print; print "    LAYER Metal3 ;"; print "      RECT 900 700 1000 800 ;"; next } 1' $(HANDOFF_LEF) > $(HANDOFF_BAD)/tdmd.lef
	! cmp -s $(HANDOFF_LEF) $(HANDOFF_BAD)/tdmd.lef
	$(call check_bad,$(HANDOFF_LEF),$(HANDOFF_BAD)/tdmd.lef,$(HANDOFF_BAD)/check.log)
	grep -E '^FAIL +obstruction over the notch' $(HANDOFF_BAD)/check.log
	$(PYTHON_EXE) -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    layout.top_cell().name = 'tdmd_renamed'; layout.write(sys.argv[2])" $(HANDOFF_DIR)/tdmd.gds $(HANDOFF_BAD)/tdmd.gds
	$(call check_bad,$(HANDOFF_DIR)/tdmd.gds,$(HANDOFF_BAD)/tdmd.gds,$(HANDOFF_BAD)/check_gds.log)
	grep -E '^FAIL +GDS top cell is tdmd, alone +tdmd_renamed$$' $(HANDOFF_BAD)/check_gds.log
	sed -e '/^set_output_delay .* -max .*\[get_ports {scan_out\[7\]}\]$$/d' $(HANDOFF_DIR)/tdmd_func_117mhz_slow.sdc \
	    > $(HANDOFF_BAD)/tdmd_func_117mhz_slow.sdc
	! cmp -s $(HANDOFF_DIR)/tdmd_func_117mhz_slow.sdc $(HANDOFF_BAD)/tdmd_func_117mhz_slow.sdc
	$(call check_bad,$(HANDOFF_DIR)/tdmd_func_117mhz_slow.sdc,$(HANDOFF_BAD)/tdmd_func_117mhz_slow.sdc,$(HANDOFF_BAD)/check_sdc.log)
	grep -E '^FAIL +tdmd_func_117mhz_slow.sdc: every output has max and min output delays +scan_out\[7\] max$$' $(HANDOFF_BAD)/check_sdc.log
	cp constraints/tdmd_shift.sdc $(HANDOFF_BAD)/tdmd_shift_slow.sdc
	$(call check_bad,$(HANDOFF_DIR)/tdmd_shift_slow.sdc,$(HANDOFF_BAD)/tdmd_shift_slow.sdc,$(HANDOFF_BAD)/check_source.log)
	grep -E '^FAIL +tdmd_shift_slow.sdc: read in a plain sta session, no error or warning +.*constraints/tdmd_common.sdc' \
	    $(HANDOFF_BAD)/check_source.log
	cp $(HANDOFF_DIR)/tdmd_func_117mhz_slow.sdc $(HANDOFF_BAD)/tdmd_func_117mhz_typ.sdc
	! cmp -s $(HANDOFF_DIR)/tdmd_func_117mhz_typ.sdc $(HANDOFF_BAD)/tdmd_func_117mhz_typ.sdc
	$(call check_bad,$(HANDOFF_DIR)/tdmd_func_117mhz_typ.sdc,$(HANDOFF_BAD)/tdmd_func_117mhz_typ.sdc,$(HANDOFF_BAD)/check_corner.log)
	grep -E '^FAIL +tdmd_func_117mhz_typ.sdc: port delays as sign-off.s at typ +[0-9]+ of [0-9]+ ports differ' $(HANDOFF_BAD)/check_corner.log
	sed -e 's/^set_input_delay {\*}$$dmd -max 3\.4 $$symbol_inputs$$/set_input_delay {*}$$dmd -max 3.403 $$symbol_inputs/' \
	    $(HANDOFF_DIR)/tdmd_func_117mhz_fast.sdc > $(HANDOFF_BAD)/tdmd_func_117mhz_fast.sdc
	! cmp -s $(HANDOFF_DIR)/tdmd_func_117mhz_fast.sdc $(HANDOFF_BAD)/tdmd_func_117mhz_fast.sdc
	$(call check_bad,$(HANDOFF_DIR)/tdmd_func_117mhz_fast.sdc,$(HANDOFF_BAD)/tdmd_func_117mhz_fast.sdc,$(HANDOFF_BAD)/check_budget.log)
	grep -E '^FAIL +tdmd_func_117mhz_fast.sdc: port delays as sign-off.s at fast +48 of [0-9]+ ports differ.* max 3\.403000 ' \
	    $(HANDOFF_BAD)/check_budget.log
	grep -E '^FAIL +tdmd_func_117mhz_fast.sdc: port arrivals and required times as sign-off.s at fast .*largest gap (2\.99[5-9]|3\.00[0-5]) ps' \
	    $(HANDOFF_BAD)/check_budget.log
	$(handoff_bad_own)

a1-handoff-check-bad: $(A1_GDS)
	$(MAKE) handoff-check-bad HANDOFF_RELEASE=a1 HANDOFF_DIR=$(A1_DIR)/handoff HANDOFF_FINAL=$(A1_DIR)/final HANDOFF_DB=$(A1_DB)

a2-handoff-check-bad: $(A2_GDS)
	$(MAKE) handoff-check-bad HANDOFF_RELEASE=a2 HANDOFF_DIR=$(A2_DIR)/handoff HANDOFF_FINAL=$(A2_DIR)/final HANDOFF_DB=$(A2_DB)

# How far the fast view moves from nominal to min RC: a fast view at nominal beside the delivered one.
handoff-rc-shift: $(HANDOFF_DIR)/tdmd_fast.lib $(HANDOFF_DIR)/tdmd.spef flow/handoff_rc_shift.py
	$(call timing_view,fast,$(HANDOFF_DIR)/tdmd.spef,$(HANDOFF_DIR)/views/tdmd_fast_nominal.lib,$(HANDOFF_DIR)/views/timing_fast_nominal.log)
	python3 flow/handoff_rc_shift.py $(HANDOFF_DIR)/views/tdmd_fast_nominal.lib $(HANDOFF_DIR)/tdmd_fast.lib \
	    > $(HANDOFF_DIR)/views/rc_shift.rpt
	cat $(HANDOFF_DIR)/views/rc_shift.rpt

# ---------------------------------------------------------------------------
# Clock trees and latency of the final layout at each corner, one session a corner, with each clock's mean
# arrival held to release 1.0's within 0.1 ns
# ---------------------------------------------------------------------------
CLOCK_DIR ?= $(BUILD_DIR)/clock
CLOCK_SPEF ?= $(BUILD_DIR)/final/tdmd.spef
CLOCK_THREADS ?= 4
CLOCK_REFERENCE := runs/clock_reference_1.0.txt
# The standard block's mean arrival stays within 0.1 ns of release 1.0's; the derivative's is its own.
ifeq ($(DESIGN),1k)
CLOCK_LATENCY_SOURCE := --own-latency
else
CLOCK_LATENCY_SOURCE := --reference $(CLOCK_REFERENCE)
endif
CLOCK_REPORTS := $(foreach corner,slow typ fast,$(CLOCK_DIR)/clock_$(corner).rpt)
CLOCK_INPUTS := $(FINAL_DEF) scripts/clock_report.tcl flow/settings.tcl $(SDC_FILES)
CLOCK_CHECK := python3 scripts/clock_latency_check.py

.PHONY: clock-report clock-latency clock-latency-bad clock-reference

clock-report: $(CLOCK_REPORTS)
	grep -hE '^[a-z_]+ [a-z]+ mean_arrival_ns ' $(CLOCK_REPORTS)

$(CLOCK_DIR)/tdmd_rcmax.spef: $(CLOCK_SPEF) flow/handoff_spef.py
	mkdir -p $(CLOCK_DIR)
	python3 flow/handoff_spef.py $< $(RC_MAX_SCALE) $@

$(CLOCK_DIR)/tdmd_rcmin.spef: $(CLOCK_SPEF) flow/handoff_spef.py
	mkdir -p $(CLOCK_DIR)
	python3 flow/handoff_spef.py $< $(RC_MIN_SCALE) $@

clock_report = $(call run,CLOCK_CORNER=$(1) CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$(2) CLOCK_REPORT=$@ \
    CLOCK_THREADS=$(CLOCK_THREADS) $(PNR) scripts/clock_report.tcl,$(CLOCK_DIR)/clock_$(1).log)

$(CLOCK_DIR)/clock_slow.rpt: $(CLOCK_DIR)/tdmd_rcmax.spef $(CLOCK_INPUTS)
	$(call clock_report,slow,$(CLOCK_DIR)/tdmd_rcmax.spef)

$(CLOCK_DIR)/clock_typ.rpt: $(CLOCK_SPEF) $(CLOCK_INPUTS)
	$(call clock_report,typ,$(CLOCK_SPEF))

$(CLOCK_DIR)/clock_fast.rpt: $(CLOCK_DIR)/tdmd_rcmin.spef $(CLOCK_INPUTS)
	$(call clock_report,fast,$(CLOCK_DIR)/tdmd_rcmin.spef)

clock-latency: $(CLOCK_REPORTS) scripts/clock_latency_check.py
	$(CLOCK_CHECK) $(CLOCK_LATENCY_SOURCE) $(CLOCK_REPORTS)

# The check must fail on a reference whose typical clk_dmd arrival is moved by 0.3 ns, beyond the bound for any
# report that passes, on a fast report that gives pclk a net of fanout 9, and on a slow report whose nearest SRAM
# clock pin leads by 0.20 ns.
clock-latency-bad: $(CLOCK_REPORTS) scripts/clock_latency_check.py
	mkdir -p $(CLOCK_DIR)/bad
	awk '$$1 == "clk_dmd" && $$2 == "typ" && $$3 == "mean_arrival_ns" { $$4 = sprintf("%.3f", $$4 + 0.3) } 1' \
	    $(CLOCK_REFERENCE) > $(CLOCK_DIR)/bad/reference.txt
	! cmp -s $(CLOCK_REFERENCE) $(CLOCK_DIR)/bad/reference.txt
	! $(CLOCK_CHECK) --reference $(CLOCK_DIR)/bad/reference.txt $(CLOCK_REPORTS) > $(CLOCK_DIR)/bad/moved.log
	grep -E '^FAIL +clk_dmd typ mean arrival' $(CLOCK_DIR)/bad/moved.log
	sed -e 's/^pclk fast max_fanout [0-9]*$$/pclk fast max_fanout 9/' $(CLOCK_DIR)/clock_fast.rpt > $(CLOCK_DIR)/bad/clock_fast.rpt
	! cmp -s $(CLOCK_DIR)/clock_fast.rpt $(CLOCK_DIR)/bad/clock_fast.rpt
	! $(CLOCK_CHECK) --reference $(CLOCK_REFERENCE) $(CLOCK_DIR)/clock_slow.rpt $(CLOCK_DIR)/clock_typ.rpt \
	    $(CLOCK_DIR)/bad/clock_fast.rpt > $(CLOCK_DIR)/bad/fanout.log
	grep -E '^FAIL +pclk fast fanout' $(CLOCK_DIR)/bad/fanout.log
	sed -e 's/^clk_dmd slow sram_offset_min_ns .*$$/clk_dmd slow sram_offset_min_ns 0.200/' $(CLOCK_DIR)/clock_slow.rpt \
	    > $(CLOCK_DIR)/bad/clock_slow.rpt
	! cmp -s $(CLOCK_DIR)/clock_slow.rpt $(CLOCK_DIR)/bad/clock_slow.rpt
	! $(CLOCK_CHECK) --reference $(CLOCK_REFERENCE) $(CLOCK_DIR)/bad/clock_slow.rpt $(CLOCK_DIR)/clock_typ.rpt \
	    $(CLOCK_DIR)/clock_fast.rpt > $(CLOCK_DIR)/bad/sram_lead.log
	grep -E '^FAIL +clk_dmd slow SRAM lead' $(CLOCK_DIR)/bad/sram_lead.log

# Release 1.0's figures, made once on its layout (make clock-reference BUILD_DIR=<1.0 build> CLOCK_DIR=<folder>).
clock-reference: $(CLOCK_REPORTS)
	{ echo "# Made by scripts/clock_report.tcl at the slow, typical and fast corners on the layout of release 1.0 (commit 2eb2148, runs r10 and r12)"; \
	    cat $(CLOCK_REPORTS); } > $(CLOCK_REFERENCE)

# ---------------------------------------------------------------------------
# Hand-off measurements: current density in the grid, metal density, the slow view's RC shift
# ---------------------------------------------------------------------------

# Current density of every grid segment and via against the technology LEF's limits, at the workload from
# sign-off's ir currents (a whole run's or one of --only power,ir, named by EM_SIGNOFF_DIR) and at 0.5 toggles from
# make ir. The scaled run puts the workload's currents at make ir's power, on sign-off's finer grid network.
# the level of the design with the most power: the fast grade, or the derivative's one level
EM_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff/$(lastword $(A0_LEVELS))
EM_DIR := $(BUILD_DIR)/em
KIT_TECH_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(SRAM_MASTER).lef
CHECK_CURRENT_DENSITY = python3 scripts/check_current_density.py --tech-lef $(TECH_LEF) --kit-lef $(KIT_TECH_LEF) \
    --def $(FINAL_DEF) --cell-lef $(CELL_LEF) --cell-lef $(SRAM_LEF)

.PHONY: current-density current-density-ir current-density-scaled current-density-bad metal-density metal-density-kit \
    metal-density-bad handoff-rc-shift-slow

current-density: scripts/check_current_density.py
	mkdir -p $(EM_DIR)
	$(CHECK_CURRENT_DENSITY) --label "sign-off's workload" --report $(EM_DIR)/workload.rpt $(EM_SIGNOFF_DIR)/ir

current-density-ir: ir scripts/check_current_density.py
	mkdir -p $(EM_DIR)
	$(CHECK_CURRENT_DENSITY) --label "make ir" --report $(EM_DIR)/ir.rpt $(IR_DIR)

current-density-scaled: ir scripts/check_current_density.py
	mkdir -p $(EM_DIR)
	$(CHECK_CURRENT_DENSITY) --label "sign-off's workload" --scale-to $(IR_DIR)/ir.rpt --report $(EM_DIR)/scaled.rpt \
	    $(EM_SIGNOFF_DIR)/ir

# The check must fail on a copy of the workload's currents with one Metal1 segment at 1 mA, and on one with a line
# cut short.
EM_BAD := $(EM_DIR)/bad
current-density-bad: scripts/check_current_density.py
	rm -rf $(EM_BAD)
	mkdir -p $(EM_BAD)/high $(EM_BAD)/short
	awk -F, -v OFS=, 'NR > 1 && !done && $$1 == "Metal1" && $$4 == "Metal1" { $$7 = "1.000e-03"; done = 1 } 1' \
	    $(EM_SIGNOFF_DIR)/ir/VDD.current.csv > $(EM_BAD)/high/VDD.current.csv
	cp $(EM_SIGNOFF_DIR)/ir/VSS.current.csv $(EM_BAD)/high/
	! cmp -s $(EM_SIGNOFF_DIR)/ir/VDD.current.csv $(EM_BAD)/high/VDD.current.csv
	! $(CHECK_CURRENT_DENSITY) $(EM_BAD)/high > $(EM_BAD)/high.log
	grep -E '^FAIL +Metal1 +wire .*; 1 over$$' $(EM_BAD)/high.log
	cp $(EM_SIGNOFF_DIR)/ir/VDD.current.csv $(EM_BAD)/short/
	sed -e '2s/,[^,]*$$//' $(EM_SIGNOFF_DIR)/ir/VSS.current.csv > $(EM_BAD)/short/VSS.current.csv
	! $(CHECK_CURRENT_DENSITY) $(EM_BAD)/short > $(EM_BAD)/short.log
	grep -E '^FAIL +.*VSS.current.csv line 2: unparsed' $(EM_BAD)/short.log

# Metal density of the GDS over the L, against the kit deck's rule values. The kit's own density check runs
# on four threads for about 15 minutes and exits 1 on every rule that the block breaks without fill, so its log
# is judged by the comparison of each layer's area.
DENSITY_GDS ?= $(FINAL_GDS)
DENSITY_DIR := $(BUILD_DIR)/density
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
METAL_DENSITY = $(PYTHON_EXE) scripts/metal_density.py --rules $(KIT_KLAYOUT)/tech/drc/rule_decks/sg13g2_tech_default.json \
    --rules $(KIT_KLAYOUT)/python/sg13g2_pycell_lib/sg13g2_tech_mod.json --def $(FINAL_DEF)

metal-density: scripts/metal_density.py
	mkdir -p $(DENSITY_DIR)
	$(METAL_DENSITY) --gds $(DENSITY_GDS) --report $(DENSITY_DIR)/density.rpt

metal-density-kit: scripts/metal_density.py
	rm -rf $(DENSITY_DIR)/kit
	mkdir -p $(DENSITY_DIR)/kit
	-$(PYTHON_EXE) $(KIT_KLAYOUT)/tech/drc/run_drc.py --path=$(abspath $(DENSITY_GDS)) --topcell=tdmd \
	    --run_dir=$(abspath $(DENSITY_DIR)/kit) --density_only --density_thr=4 --mp=1 > $(DENSITY_DIR)/kit.log 2>&1
	grep -q 'Completed running Density checks' $(DENSITY_DIR)/kit.log
	$(METAL_DENSITY) --gds $(DENSITY_GDS) --kit-log $(DENSITY_DIR)/kit/tdmd_tdmd_density.log \
	    --report $(DENSITY_DIR)/density_kit.rpt

# The measurement must fail on a copy of the GDS without Metal3, and on a copy of the DEF without its DIEAREA.
DENSITY_BAD := $(DENSITY_DIR)/bad
metal-density-bad: scripts/metal_density.py
	rm -rf $(DENSITY_BAD)
	mkdir -p $(DENSITY_BAD)
	$(PYTHON_EXE) -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    [layout.delete_layer(index) for index in layout.layer_indexes() if layout.get_info(index).layer == 30]; \
	    layout.write(sys.argv[2])" $(DENSITY_GDS) $(DENSITY_BAD)/tdmd.gds
	! $(METAL_DENSITY) --gds $(DENSITY_BAD)/tdmd.gds --report $(DENSITY_BAD)/density.rpt > $(DENSITY_BAD)/no_metal3.log 2>&1
	grep -E '^FAIL +Metal3 +no shapes' $(DENSITY_BAD)/no_metal3.log
	sed -e '/^DIEAREA/d' $(FINAL_DEF) > $(DENSITY_BAD)/tdmd.def
	! $(PYTHON_EXE) scripts/metal_density.py --rules $(KIT_KLAYOUT)/tech/drc/rule_decks/sg13g2_tech_default.json \
	    --def $(DENSITY_BAD)/tdmd.def --gds $(DENSITY_GDS) --report $(DENSITY_BAD)/density_no_outline.rpt \
	    > $(DENSITY_BAD)/no_outline.log 2>&1
	grep -E '^FAIL no UNITS or DIEAREA' $(DENSITY_BAD)/no_outline.log

# How far the slow view moves from nominal to max RC: a slow view at nominal beside the delivered one, and the
# late arcs of the two.
handoff-rc-shift-slow: $(HANDOFF_DIR)/tdmd_slow.lib $(HANDOFF_DIR)/tdmd.spef flow/handoff_rc_shift.py
	$(call timing_view,slow,$(HANDOFF_DIR)/tdmd.spef,$(HANDOFF_DIR)/views/tdmd_slow_nominal.lib,$(HANDOFF_DIR)/views/timing_slow_nominal.log)
	python3 flow/handoff_rc_shift.py --late $(HANDOFF_DIR)/views/tdmd_slow_nominal.lib $(HANDOFF_DIR)/tdmd_slow.lib \
	    > $(HANDOFF_DIR)/views/rc_shift_slow.rpt
	cat $(HANDOFF_DIR)/views/rc_shift_slow.rpt

# ---------------------------------------------------------------------------
# Spare trial: a gate on D of the worst registers of each tight path group, and the spares' distances
# ---------------------------------------------------------------------------
# The nearest spare AND2, and in a run of its own the nearest MUX2, goes in front of the worst registers of each
# path group under 0.5 ns, and the nets are routed again and timed at the fast grade's clk_dmd period.
TRIAL_GATE_DIR := $(BUILD_DIR)/trial_gate_on_d
TRIAL_GATE_READS := $(ROUTE_DB) flow/trial_gate_on_d.tcl flow/eco_spares.tcl flow/reports.tcl scripts/path_groups.tcl \
    $(FLOW_COMMON) $(SDC_FILES)

.PHONY: trial-gate-on-d trial-gate-on-d-bad spare-distance spare-distance-bad

trial-gate-on-d: $(TRIAL_GATE_READS)
	$(call run,TRIAL_DB=$(ROUTE_DB) TRIAL_DIR=$(TRIAL_GATE_DIR)/and2 TRIAL_GATE=and2 $(PNR) flow/trial_gate_on_d.tcl,$(TRIAL_GATE_DIR)/and2/trial.log)
	$(call run,TRIAL_DB=$(ROUTE_DB) TRIAL_DIR=$(TRIAL_GATE_DIR)/mux2 TRIAL_GATE=mux2 $(PNR) flow/trial_gate_on_d.tcl,$(TRIAL_GATE_DIR)/mux2/trial.log)
	sed -n '/^# groups/,/^$$/p' $(TRIAL_GATE_DIR)/and2/trial.rpt $(TRIAL_GATE_DIR)/mux2/trial.rpt

# The trial must fail on an endpoint list that matches no register and on a database that is not there.
trial-gate-on-d-bad: $(TRIAL_GATE_READS)
	mkdir -p $(TRIAL_GATE_DIR)/bad
	! TRIAL_DB=$(ROUTE_DB) TRIAL_DIR=$(TRIAL_GATE_DIR)/bad/endpoints TRIAL_GATE=and2 TRIAL_ENDPOINTS='*no_such_register*' \
	    $(PNR) flow/trial_gate_on_d.tcl > $(TRIAL_GATE_DIR)/bad/endpoints.log 2>&1
	grep -E 'no register endpoint in the groups under 0\.5 ns matches TRIAL_ENDPOINTS' $(TRIAL_GATE_DIR)/bad/endpoints.log
	! TRIAL_DB=$(TRIAL_GATE_DIR)/bad/none.odb TRIAL_DIR=$(TRIAL_GATE_DIR)/bad/database TRIAL_GATE=and2 \
	    $(PNR) flow/trial_gate_on_d.tcl > $(TRIAL_GATE_DIR)/bad/database.log 2>&1
	grep -E 'no file .*/bad/none\.odb' $(TRIAL_GATE_DIR)/bad/database.log

# distance from every register to the nearest free spare of each kind
spare-distance: $(ROUTE_DB) scripts/spare_distance.tcl $(FLOW_COMMON)
	$(call run,SURVEY_DB=$(ROUTE_DB) SURVEY_REPORT=$(TRIAL_GATE_DIR)/spare_distance.rpt $(PNR) scripts/spare_distance.tcl,$(TRIAL_GATE_DIR)/spare_distance.log)
	cat $(TRIAL_GATE_DIR)/spare_distance.rpt

# The survey must fail on the floorplan's database, which holds registers but no spares.
spare-distance-bad: $(FLOORPLAN_DB) scripts/spare_distance.tcl $(FLOW_COMMON)
	mkdir -p $(TRIAL_GATE_DIR)/bad
	! SURVEY_DB=$(FLOORPLAN_DB) SURVEY_REPORT=$(TRIAL_GATE_DIR)/bad/spare_distance.rpt $(PNR) scripts/spare_distance.tcl \
	    > $(TRIAL_GATE_DIR)/bad/spare_distance.log 2>&1
	grep -E 'no free spare gate in ' $(TRIAL_GATE_DIR)/bad/spare_distance.log

# ---------------------------------------------------------------------------
# B0: the stepping of the standard block (make DESIGN=b0, from the standard block's make as $(B0_MAKE))
# ---------------------------------------------------------------------------
# B0's abstract must equal A0's in outline, signal pins and supply pins. A0_HANDOFF names A0's package.
A0_HANDOFF ?= build/handoff
COMPARE_ABSTRACTS := python3 scripts/compare_abstracts.py

.PHONY: b0-abstract b0-abstract-bad

b0-abstract: $(HANDOFF_LEF) scripts/compare_abstracts.py
	test "$(DESIGN)" = b0
	mkdir -p $(CHECKS_DIR)
	$(COMPARE_ABSTRACTS) $(A0_HANDOFF)/tdmd.lef $(HANDOFF_LEF) > $(CHECKS_DIR)/abstract.rpt || { cat $(CHECKS_DIR)/abstract.rpt; exit 1; }
	cat $(CHECKS_DIR)/abstract.rpt

# The comparison must fail on a copy of B0's abstract with the pin of soft0_valid moved by one track, and on one
# whose VDD pin has lost a shape.
b0-abstract-bad: $(HANDOFF_LEF) scripts/compare_abstracts.py
	mkdir -p $(CHECKS_DIR)/abstract_bad
	awk '/^  PIN soft0_valid$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 0.48; $$4 += 0.48; pin = 0; $$0 = "        " $$0 } 1' \
	    $(HANDOFF_LEF) > $(CHECKS_DIR)/abstract_bad/moved.lef
	! cmp -s $(HANDOFF_LEF) $(CHECKS_DIR)/abstract_bad/moved.lef
	! $(COMPARE_ABSTRACTS) $(A0_HANDOFF)/tdmd.lef $(CHECKS_DIR)/abstract_bad/moved.lef > $(CHECKS_DIR)/abstract_bad/moved.rpt
	grep -E '^FAIL signal pins .*differ.*soft0_valid' $(CHECKS_DIR)/abstract_bad/moved.rpt
	awk '/^  PIN VDD$$/ { pin = 1 } pin && $$1 == "RECT" && !done { done = 1; next } 1' $(HANDOFF_LEF) > $(CHECKS_DIR)/abstract_bad/supply.lef
	! cmp -s $(HANDOFF_LEF) $(CHECKS_DIR)/abstract_bad/supply.lef
	! $(COMPARE_ABSTRACTS) $(A0_HANDOFF)/tdmd.lef $(CHECKS_DIR)/abstract_bad/supply.lef > $(CHECKS_DIR)/abstract_bad/supply.rpt
	grep -E '^FAIL supply pins .*VDD' $(CHECKS_DIR)/abstract_bad/supply.rpt

# B0's own checks beside the design's own-checks: the abstract against A0's, the placed netlist's proof, the
# spares on the routed layout, and the gate-on-D trial with the spares' distances. A0's package comes first.
.PHONY: b0-own-checks

b0-own-checks: b0-abstract equiv check-spares trial-gate-on-d spare-distance b0-power-enabled

# B0's power at the workload with every enable set: sign-off's power check alone, on configurations whose bench
# runs B0's workload with CONTROL = 0x7 on B0's layout, held to each grade's limit
B0_ENABLED_LEVELS := tdmd_b0_enabled tdmd_b0_135_enabled
.PHONY: b0-power-enabled

b0-power-enabled: $(FINAL_GDS)
	test "$(DESIGN)" = b0
	mkdir -p $(SIGNOFF_DIR)
	for level in $(B0_ENABLED_LEVELS); do \
	    signoff run signoff/$$level.toml --only power --out $(SIGNOFF_DIR)/$$level > $(SIGNOFF_DIR)/$$level.log 2>&1 \
	        || { tail -5 $(SIGNOFF_DIR)/$$level.log; exit 1; }; \
	    grep -E '^(PASS|FAIL) +power' $(SIGNOFF_DIR)/$$level.log; grep -o 'power_mw=[0-9.]*' $(SIGNOFF_DIR)/$$level.log; \
	done

# B0's model and bench. B0's cases are made by B0's model and committed. With CONTROL at 0 the model gives A0's
# words, with 0x7 A2's, and B0's runs that write 0x7 first send A2's symbols and expect A2's words.
B0_DESIGN ?= design_b0.json
B0_CASES := tests/b0_cases
B0_CHECK_DIR := $(BUILD_DIR)/b0_model_check
.PHONY: b0-model b0-model-check b0-model-check-bad b0-bench b0-mutants b0-step-equiv

b0-model:
	$(MODEL_PYTHON) model/b0/gen_b0_cases.py --out $(abspath $(B0_CASES)) --derot-width $(DEROT_WIDTH) --jobs $(MODEL_JOBS)

b0-model-check: $(A2_PATCHED)
	$(MODEL_PYTHON) model/b0/tdmd_b0_model.py --as a0 $(sort $(dir $(wildcard tests/cases/*/script.txt)))
	$(MODEL_PYTHON) model/b0/tdmd_b0_model.py --as a2 $(A2_SRC)/tests/cases/*/
	$(MODEL_PYTHON) model/b0/tdmd_b0_model.py --same-as $(A2_SRC)/tests/cases $(addprefix $(B0_CASES)/,workload reset_dmd lock_loss overlay_gate)
	$(MODEL_PYTHON) model/b0/tdmd_b0_model.py $(sort $(dir $(wildcard $(B0_CASES)/*/script.txt)))

# The check must fail on A1's workload case labelled as A2's, whose overlay LLRs no gate has touched.
b0-model-check-bad: $(A1_PATCHED)
	rm -rf $(B0_CHECK_DIR)/bad && mkdir -p $(B0_CHECK_DIR)/bad
	cp -r $(A1_SRC)/tests/cases/workload $(B0_CHECK_DIR)/bad/
	sed -i 's/^respin a1$$/respin a2/' $(B0_CHECK_DIR)/bad/workload/params.txt
	! cmp -s $(A1_SRC)/tests/cases/workload/params.txt $(B0_CHECK_DIR)/bad/workload/params.txt
	! $(MODEL_PYTHON) model/b0/tdmd_b0_model.py --as a2 $(B0_CHECK_DIR)/bad/workload > $(B0_CHECK_DIR)/bad/result.log
	grep -E '^ +expect0.txt word [0-9]+: file ' $(B0_CHECK_DIR)/bad/result.log

# B0's bench on a design file, every run of tests/b0_cases/runs.txt; BENCH_RTL replaces the file's RTL list
b0-bench:
	MUTANT_DIR=$(BUILD_DIR)/b0_bench/$(basename $(notdir $(B0_DESIGN))) tests/b0_mutants.sh --reference --design $(B0_DESIGN)

b0-mutants:
	MUTANT_DIR=$(BUILD_DIR)/b0_mutants tests/b0_mutants.sh --design $(B0_DESIGN)

# B0's units with their enables held at 0 against A0's and at 1 against A2's, each with its bad input
b0-step-equiv: $(A2_PATCHED)
	$(call run,BUILD_DIR=$(BUILD_DIR) $(STEP_EQUIV),$(BUILD_DIR)/step_equiv.log)
	cat $(BUILD_DIR)/step_equiv.log
