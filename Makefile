SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := ci-flow

# PATHS
NSG_ROOT := $(CURDIR)
BUILD := build/nsg
STAMPS := $(BUILD)/stamps
RTL_LIST ?= rtl/files.f
NSG_RTL_FILES := $(foreach file,$(shell cat $(RTL_LIST) 2>/dev/null),$(abspath $(file)))

include flow/config.mk

# TOOLS
export NSG_BUILD := $(BUILD)
OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit
TIMED = /usr/bin/time -f '$(notdir $(basename $@)) %e s' -a -o $(BUILD)/logs/runtimes.txt
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(NSG_ROOT)/flow/config.mk NSG_ROOT=$(NSG_ROOT) NSG_RTL_FILES="$(NSG_RTL_FILES)" \
  WORK_HOME=$(NSG_ROOT)/$(BUILD)/orfs RESULTS_DIR=$(NSG_ROOT)/$(BUILD) LOG_DIR=$(NSG_ROOT)/$(BUILD)/logs \
  REPORTS_DIR=$(NSG_ROOT)/$(BUILD)/reports OBJECTS_DIR=$(NSG_ROOT)/$(BUILD)/objects

# CONTENT HASHES
# A stage reruns when the hash of its inputs changes, whatever their dates, because the checkout is laid anew
# while build/ survives. Each hash takes in the one before it, so a change reruns every later stage.
stage_hash = $(shell (echo '$(1)'; cat $(2) 2>&1) | sha256sum | cut -c1-16)
TOOL_VERSIONS := $(shell yosys -V; openroad -version 2>&1 | tail -1)
STAGE_COMMON := flow/scripts/common.tcl flow/settings.tcl constraints/nsg_func.sdc

SYNTH_HASH := $(call stage_hash,$(TOOL_VERSIONS),$(RTL_LIST) $(NSG_RTL_FILES) flow/config.mk constraints/nsg_func.sdc)
FLOORPLAN_HASH := $(call stage_hash,$(SYNTH_HASH),flow/scripts/floorplan.tcl $(STAGE_COMMON))
SCAN_HASH := $(call stage_hash,$(FLOORPLAN_HASH),flow/scripts/scan.tcl $(STAGE_COMMON))
PDN_HASH := $(call stage_hash,$(SCAN_HASH),flow/scripts/pdn.tcl $(STAGE_COMMON))
PLACE_HASH := $(call stage_hash,$(PDN_HASH),flow/scripts/place.tcl $(STAGE_COMMON))
STITCH_HASH := $(call stage_hash,$(PLACE_HASH),flow/scripts/stitch.tcl $(STAGE_COMMON))
DPLACE_HASH := $(call stage_hash,$(STITCH_HASH),flow/scripts/dplace.tcl $(STAGE_COMMON))

.PHONY: synth floorplan scan pdn place stitch dplace ci-flow check-floorplan check-dplace check-constraints \
  congestion image clean-flow

# SYNTHESIS
synth: $(STAMPS)/synth.$(SYNTH_HASH)
$(STAMPS)/synth.$(SYNTH_HASH):
	@test -s $(RTL_LIST) || { echo "synth: $(RTL_LIST) is missing or empty"; exit 1; }
	@mkdir -p $(STAMPS) $(BUILD)/logs
	rm -f $(STAMPS)/synth.*
	$(ORFS) clean_synth
	$(TIMED) $(ORFS) synth
	touch $@

# PHYSICAL STAGES
floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
$(STAMPS)/floorplan.$(FLOORPLAN_HASH): | $(STAMPS)/synth.$(SYNTH_HASH)
	rm -f $(STAMPS)/floorplan.*
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/2_floorplan.log flow/scripts/floorplan.tcl
	touch $@

scan: $(STAMPS)/scan.$(SCAN_HASH)
$(STAMPS)/scan.$(SCAN_HASH): | $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
	rm -f $(STAMPS)/scan.*
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/3_scan.log flow/scripts/scan.tcl
	touch $@

pdn: $(STAMPS)/pdn.$(PDN_HASH)
$(STAMPS)/pdn.$(PDN_HASH): | $(STAMPS)/scan.$(SCAN_HASH)
	rm -f $(STAMPS)/pdn.*
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/4_pdn.log flow/scripts/pdn.tcl
	touch $@

place: $(STAMPS)/place.$(PLACE_HASH)
$(STAMPS)/place.$(PLACE_HASH): | $(STAMPS)/pdn.$(PDN_HASH)
	rm -f $(STAMPS)/place.*
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/5_gplace.log flow/scripts/place.tcl
	touch $@

stitch: $(STAMPS)/stitch.$(STITCH_HASH)
$(STAMPS)/stitch.$(STITCH_HASH): | $(STAMPS)/place.$(PLACE_HASH)
	rm -f $(STAMPS)/stitch.*
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/6_stitch.log flow/scripts/stitch.tcl
	touch $@

dplace: $(STAMPS)/dplace.$(DPLACE_HASH)
$(STAMPS)/dplace.$(DPLACE_HASH): | $(STAMPS)/stitch.$(STITCH_HASH)
	rm -f $(STAMPS)/dplace.*
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/7_dplace.log flow/scripts/dplace.tcl
	touch $@

# FLOORPLAN AND SCAN CHECKS
# These always run. CHECK_DB can point them at another database, such as a damaged copy.
check-floorplan: place
	CHECK_DB=$${CHECK_DB:-$(BUILD)/5_gplace.odb} CHECK_STAGE=global \
	  $(OPENROAD) -log $(BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl

check-dplace: dplace
	CHECK_DB=$${CHECK_DB:-$(BUILD)/7_dplace.odb} CHECK_STAGE=detailed \
	  $(OPENROAD) -log $(BUILD)/logs/check_dplace.log scripts/check_floorplan.tcl

# Each mode's SDC as sign-off reads it, without the flow's free scan enable.
check-constraints: place
	for mode in func shift; do \
	  CHECK_DB=$${CHECK_DB:-$(BUILD)/5_gplace.odb} CHECK_SDC=constraints/nsg_$$mode.sdc \
	    $(OPENROAD) -log $(BUILD)/logs/check_$$mode.log flow/scripts/constraints.tcl; \
	done

ci-flow: check-floorplan check-constraints

# CONGESTION
# A trial global route of the placed block, for its overflow. It takes several minutes.
congestion: dplace
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/congestion.log flow/scripts/congestion.tcl

# PICTURE
# The README's picture of the routed block, doc/nsg_routed.png, is written by this target and committed.
image: timing-eco
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 2 -exit -log $(BUILD)/logs/image.log flow/scripts/image.tcl

# SIMULATION
# The bench, gate-level and scan shift simulation targets are added here.

# OWN CHECKS
# The targets that sign-off does not measure. Each prints one PASS or FAIL line and fails on a miss, with its
# logs under CHECK_LOGS. Until routing exists they read the detail-placed netlist, and the routed views are
# given on the command line: make check-power CHECK_NETLIST=... CHECK_SPEF=..., make check-topmetal2 CHECK_GDS=...
CHECKS := build/checks
CHECK_LOGS ?= $(CHECKS)
CHECK_THREADS ?= 4
CHECK_NETLIST ?= $(CHECKS)/7_dplace.v
CHECK_GATING_INPUT ?= $(CHECK_NETLIST)
CHECK_SPEF ?=
ALLOW_NO_SPEF ?= 0
CHECK_GDS ?= $(BUILD)/final.gds
CHECK_FLOORPLAN_DB ?= $(BUILD)/2_floorplan.odb
CHECK_LATENCY_SOURCE ?= build/signoff/nsg/report.json
# design.json's workload run, with the first clock's period that sign-off adds to every run
CHECK_WORKLOAD := +test=workload +period_ns=10

CHECK_OPENROAD := openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_RUN := scripts/run_check.sh
CHECK_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(ADDITIONAL_LEFS)
CHECK_SRAM_MODELS := $(NSG_MACROS:%=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/%.v) \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHECK_CELL_MODELS := $(CHECKS)/cells/sg13g2_cells.v
CHECK_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
CHECK_ENV := CHECK_THREADS=$(CHECK_THREADS) CHECK_LEFS="$(CHECK_LEFS)" CHECK_LIBS="$(TYP_LIB_FILES)" \
  CHECK_SRAM_MODELS="$(CHECK_SRAM_MODELS)" CHECK_CELL_MODELS=$(CHECK_CELL_MODELS)

.PHONY: checks check-scan check-xprop check-power check-gating check-latency check-outline check-topmetal2 check-cases

checks: check-scan check-xprop check-power check-gating check-latency check-outline check-topmetal2

$(CHECKS)/%.v: $(BUILD)/%.odb
	@mkdir -p $(@D)
	CHECK_ODB=$< CHECK_OUT=$@ $(CHECK_OPENROAD) -log $(CHECKS)/$*.write.log scripts/write_netlist.tcl > /dev/null

# Yosys leaves out the clock gate, whose model comes from the bench.
$(CHECK_CELL_MODELS): $(NSG_KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

check-scan: $(CHECK_NETLIST) $(CHECK_CELL_MODELS)
	@$(CHECK_ENV) $(CHECK_RUN) scan $(CHECK_LOGS)/scan.log scripts/check_scan.sh $(CHECK_NETLIST) $(CHECK_LOGS)/scan

check-xprop: $(CHECK_NETLIST)
	@$(CHECK_ENV) CHECK_RESET_NS=160 $(CHECK_RUN) xprop $(CHECK_LOGS)/xprop.log \
	  scripts/check_xprop.sh $(CHECK_NETLIST) $(CHECK_LOGS)/xprop

check-power: $(CHECK_NETLIST) $(CHECK_CELL_MODELS)
	@$(CHECK_ENV) CHECK_SDC=constraints/nsg_func.sdc CHECK_SPEF=$(CHECK_SPEF) ALLOW_NO_SPEF=$(ALLOW_NO_SPEF) \
	  CHECK_WORKLOAD="$(CHECK_WORKLOAD)" CHECK_POWER_MAX=0.15 \
	  $(CHECK_RUN) power $(CHECK_LOGS)/power.log scripts/check_power.sh $(CHECK_NETLIST) $(CHECK_LOGS)/power

check-gating: $(CHECK_GATING_INPUT)
	@$(CHECK_ENV) CHECK_DESIGN=$(CHECK_GATING_INPUT) CHECK_GATED_MIN=0.90 \
	  $(CHECK_RUN) gating $(CHECK_LOGS)/gating.log $(CHECK_OPENROAD) scripts/check_gating.tcl

check-latency:
	@$(CHECK_RUN) latency $(CHECK_LOGS)/latency.log \
	  scripts/check_latency.py $(CHECK_LATENCY_SOURCE) --expect start=10 band_step=6 mains=8 --max 12

check-outline:
	@CHECK_FLOORPLAN_DB=$(CHECK_FLOORPLAN_DB) CHECK_UTILIZATION=54 CHECK_UTILIZATION_TOLERANCE=0.5 CHECK_ASPECT=1.5 \
	  CHECK_ASPECT_TOLERANCE=0.01 $(CHECK_RUN) outline $(CHECK_LOGS)/outline.log $(CHECK_OPENROAD) scripts/check_outline.tcl

check-topmetal2:
	@$(CHECK_RUN) topmetal2 $(CHECK_LOGS)/topmetal2.log $(PYTHON_EXE) scripts/check_topmetal2.py $(CHECK_GDS) $(CHECK_LAYERS)

# BAD INPUTS
# Every check must fail on its damaged input, and the clean cases must pass. The netlist faults are edits of
# the detail-placed database, made by tests/cases/netlist_faults.tcl, so that no large netlist is kept.
CASES := $(CHECKS)/cases
CASE_DB ?= $(BUILD)/7_dplace.odb

$(CASES)/%.v: tests/cases/netlist_faults.tcl $(CASE_DB)
	@mkdir -p $(@D)
	CASE_DB=$(CASE_DB) CASE_FAULT=$* CASE_OUT=$@ $(CHECK_OPENROAD) -log $(CASES)/$*.log tests/cases/netlist_faults.tcl > /dev/null

# outline_wide has the same area at an aspect 2.4% higher, outline_large is 0.6% larger each way.
$(CASES)/outline_%.odb: tests/cases/outline_core.tcl $(BUILD)/2_floorplan.odb
	@mkdir -p $(@D)
	CASE_DB=$(BUILD)/2_floorplan.odb CASE_OUT=$@ CASE_SCALE_X=$(if $(filter wide,$*),1.012,1.006) \
	  CASE_SCALE_Y=$(if $(filter wide,$*),0.988,1.006) $(CHECK_OPENROAD) -log $(CASES)/outline_$*.log tests/cases/outline_core.tcl > /dev/null

$(CASES)/gating_all_gated.v: tests/cases/gating_one_ungated.v
	@mkdir -p $(@D)
	sed 's/\.Q(q\[8\]), \.CLK(clock_buffered)/.Q(q[8]), .CLK(gated)/' $< > $@

# expect,RESULT,TARGET,CASE,VARIABLES runs the target with its logs in CASES/CASE, and notes a miss unless
# its line starts with RESULT.
expect = { $(MAKE) --no-print-directory $(2) $(4) CHECK_LOGS=$(CASES)/$(3) 2>&1 || true; } | { grep -v '^make\[' || true; } \
  | tee $(CASES)/result.txt; \
  grep -q '^$(1) ' $(CASES)/result.txt || echo "$(2) $(4) did not give $(1)" >> $(CASES)/misses.txt

check-cases: $(CASES)/chain_cut.v $(CASES)/scan_enable_lost.v $(CASES)/unreset_output.v $(CASES)/gates_replaced.v \
  $(CASES)/skewed_clocks.v \
  $(CASES)/outline_wide.odb $(CASES)/outline_large.odb $(CASES)/gating_all_gated.v $(CHECK_CELL_MODELS)
	@rm -f $(CASES)/misses.txt
	@$(call expect,FAIL,check-scan,chain_cut,CHECK_NETLIST=$(CASES)/chain_cut.v)
	@$(call expect,FAIL,check-scan,scan_enable_lost,CHECK_NETLIST=$(CASES)/scan_enable_lost.v)
	@$(call expect,PASS,check-scan,skewed_clocks,CHECK_NETLIST=$(CASES)/skewed_clocks.v)
	@$(call expect,FAIL,check-xprop,unreset_output,CHECK_NETLIST=$(CASES)/unreset_output.v)
	@$(call expect,PASS,check-xprop,skewed_clocks,CHECK_NETLIST=$(CASES)/skewed_clocks.v)
	@$(call expect,FAIL,check-power,no_spef,CHECK_SPEF= ALLOW_NO_SPEF=0)
	@$(call expect,FAIL,check-power,gates_replaced,CHECK_NETLIST=$(CASES)/gates_replaced.v ALLOW_NO_SPEF=1)
	@$(call expect,FAIL,check-gating,gating_one_ungated,CHECK_GATING_INPUT=tests/cases/gating_one_ungated.v)
	@$(call expect,PASS,check-gating,gating_all_gated,CHECK_GATING_INPUT=$(CASES)/gating_all_gated.v)
	@$(call expect,FAIL,check-latency,latency_band_step_7,CHECK_LATENCY_SOURCE=tests/cases/latency_band_step_7.json)
	@$(call expect,FAIL,check-outline,outline_wide,CHECK_FLOORPLAN_DB=$(CASES)/outline_wide.odb)
	@$(call expect,FAIL,check-outline,outline_large,CHECK_FLOORPLAN_DB=$(CASES)/outline_large.odb)
	@$(call expect,PASS,check-topmetal2,topmetal2_clean,CHECK_GDS=tests/cases/topmetal2_clean.gds)
	@$(call expect,FAIL,check-topmetal2,topmetal2_one_rect,CHECK_GDS=tests/cases/topmetal2_one_rect.gds)
	@if [ -s $(CASES)/misses.txt ]; then cat $(CASES)/misses.txt; echo "FAIL cases: $$(wc -l < $(CASES)/misses.txt) misses"; exit 1; fi
	@echo "PASS cases: every check gave the expected result on its bad and clean inputs"

# BACK END
# Clock tree, routing, stream-out and hand-off views, keyed by content hashes like the stages above.
BACK_END_COMMON := $(STAGE_COMMON) flow/scripts/back_end.tcl
CTS_HASH := $(call stage_hash,$(DPLACE_HASH),flow/scripts/cts.tcl $(BACK_END_COMMON))
GRT_HASH := $(call stage_hash,$(CTS_HASH),flow/scripts/grt.tcl $(BACK_END_COMMON))
ROUTE_HASH := $(call stage_hash,$(GRT_HASH),flow/scripts/route.tcl $(BACK_END_COMMON))
ECO_HASH := $(call stage_hash,$(ROUTE_HASH),flow/scripts/timing_eco.tcl $(BACK_END_COMMON))
GDS_HASH := $(call stage_hash,$(ECO_HASH),$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
  $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map)
VIEWS_HASH := $(call stage_hash,$(GDS_HASH),flow/scripts/views.tcl flow/scripts/timing_model.tcl \
  constraints/nsg_shift.sdc $(BACK_END_COMMON))
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typ fast

.PHONY: cts grt route timing-eco gds views

cts: $(STAMPS)/cts.$(CTS_HASH)
$(STAMPS)/cts.$(CTS_HASH): | $(STAMPS)/dplace.$(DPLACE_HASH)
	rm -f $(STAMPS)/cts.*
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/8_cts.log flow/scripts/cts.tcl
	touch $@

grt: $(STAMPS)/grt.$(GRT_HASH)
$(STAMPS)/grt.$(GRT_HASH): | $(STAMPS)/cts.$(CTS_HASH)
	rm -f $(STAMPS)/grt.*
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/9_grt.log flow/scripts/grt.tcl
	touch $@

route: $(STAMPS)/route.$(ROUTE_HASH)
$(STAMPS)/route.$(ROUTE_HASH): | $(STAMPS)/grt.$(GRT_HASH)
	rm -f $(STAMPS)/route.*
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/10_route.log flow/scripts/route.tcl
	touch $@

# Setup and hold misses left after routing are repaired on the routed database, which gives final.odb.
timing-eco: $(STAMPS)/eco.$(ECO_HASH)
$(STAMPS)/eco.$(ECO_HASH): | $(STAMPS)/route.$(ROUTE_HASH)
	rm -f $(STAMPS)/eco.*
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/11_timing_eco.log flow/scripts/timing_eco.tcl
	touch $@

# The .lyt names its LEFs relative to the DEF's folder. KLayout finds them from there, and a DEF read from any
# other folder loses its vias with only a warning.
KLAYOUT_LYT := $(BUILD)/objects/klayout.lyt
NSG_GDS_FILES := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds $(NSG_MACROS:%=$(NSG_SRAM)/gds/%.gds)
# The SRAM layouts hold empty placeholder cells, which the merge accepts by name.
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

gds: $(STAMPS)/gds.$(GDS_HASH)
$(STAMPS)/gds.$(GDS_HASH): | $(STAMPS)/eco.$(ECO_HASH)
	rm -f $(STAMPS)/gds.* $(BUILD)/final.gds
	@mkdir -p $(dir $(KLAYOUT_LYT))
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	  --output $(KLAYOUT_LYT) --reference-dir $(BUILD) --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  --lef-files $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  $(ADDITIONAL_LEFS)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(TIMED) klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(BUILD)/final.def -rd in_files="$(NSG_GDS_FILES)" \
	  -rd seal_file= -rd out_file=$(BUILD)/final.gds -rd tech_file=$(KLAYOUT_LYT) \
	  -rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py \
	  > $(BUILD)/logs/12_gds.log 2>&1 || { tail -20 $(BUILD)/logs/12_gds.log; exit 1; }
	touch $@

# Each Liberty view is written in a session that loads its own corner alone.
views: $(STAMPS)/views.$(VIEWS_HASH)
$(STAMPS)/views.$(VIEWS_HASH): | $(STAMPS)/gds.$(GDS_HASH)
	rm -rf $(STAMPS)/views.* $(VIEWS)
	@mkdir -p $(VIEWS)
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/13_views.log flow/scripts/views.tcl
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner $(TIMED) $(OPENROAD) -log $(BUILD)/logs/13_model_$$corner.log flow/scripts/timing_model.tcl; \
	done
	cp $(BUILD)/final.gds $(VIEWS)/$(DESIGN_NAME).gds
	cp constraints/nsg_func.sdc constraints/nsg_shift.sdc $(VIEWS)
	touch $@

# SIGN-OFF
# Every stage to GDS and the hand-off views, the whole sign-off run, and the project's own checks on the
# final netlist with its typical-corner SPEF. Each part runs even when an earlier one misses, and the
# target fails if any did.
SIGNOFF_CHECKS := CHECK_NETLIST=$(CHECKS)/final.v CHECK_SPEF=$(VIEWS)/nsg_typ.spef CHECK_GATING_INPUT=$(BUILD)/final.odb \
  CHECK_GDS=$(BUILD)/final.gds CHECK_LATENCY_SOURCE=build/signoff/nsg/report.json

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_FLAGS ?=
signoff: views
	status=0; \
	signoff run signoff/nsg.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k checks $(SIGNOFF_CHECKS) || status=1; \
	exit $$status

.PHONY: signoff

clean-flow:
	rm -rf $(BUILD)

# ECO TRIAL
# The rounding ECO's RTL and bench patches are applied to a copy of the checkout, the bench runs there, and the
# patch on the mapped base netlist is built and proved against the patched RTL (runs/08).
ECO_TRIAL := build/eco-trial
eco-trial: synth
	rm -rf $(ECO_TRIAL)/tree
	mkdir -p $(ECO_TRIAL)/tree
	cp -r rtl tb model signoff doc flow constraints design.json $(ECO_TRIAL)/tree
	cd $(ECO_TRIAL)/tree && patch -p1 --no-backup-if-mismatch < $(NSG_ROOT)/eco/nsg_section.patch
	cd $(ECO_TRIAL)/tree && patch -p1 --no-backup-if-mismatch < $(NSG_ROOT)/eco/nsg_tb.patch
	sed 's|^|$(NSG_ROOT)/|' $(RTL_LIST) > $(ECO_TRIAL)/base.f
	sed 's|^|$(NSG_ROOT)/$(ECO_TRIAL)/tree/|' $(RTL_LIST) > $(ECO_TRIAL)/eco.f
	ln -sfn $(NSG_ROOT)/build $(ECO_TRIAL)/tree/build
	cd $(ECO_TRIAL)/tree && signoff run signoff/nsg.toml --only design,bench -j 4 --out build/eco-trial/bench
	python3 eco/netlist_patch.py --netlist $(BUILD)/1_2_yosys.v --base-rtl $(ECO_TRIAL)/base.f \
	  --eco-rtl $(ECO_TRIAL)/eco.f --out $(ECO_TRIAL)/netlist
	python3 eco/netlist_equiv.py --rtl $(ECO_TRIAL)/eco.f --netlist $(ECO_TRIAL)/netlist/patched.v \
	  --out $(ECO_TRIAL)/equiv

.PHONY: eco-trial

# CI
# The landing test: the function checks of the sign-off command, the flow through global placement with its
# own checks, and the early sign-off of the placed database.
SIGNOFF := signoff run signoff/nsg.toml -j 8

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

ci-early: place
	$(SIGNOFF) --early $(BUILD)/5_gplace.odb --out build/signoff/ci-early

ci: ci-function ci-flow ci-early
	@echo "CI PASS: function, flow through global placement, floorplan check and early sign-off"

.PHONY: ci ci-function ci-early
