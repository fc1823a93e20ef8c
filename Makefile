SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := ci-flow

# LEVELS
# LEVEL=nsg_s2 builds the two-section derivative from the same sources. Its flow configuration and settings
# lie in flow/nsg_s2 and start from the base's, which they include, so the base's stages never see them.
LEVEL ?= nsg
LEVEL_DIR := $(if $(filter nsg,$(LEVEL)),flow,flow/$(LEVEL))
LEVEL_CONFIG := $(LEVEL_DIR)/config.mk
FLOW_SETTINGS := $(LEVEL_DIR)/settings.tcl
LEVEL_FILES := $(sort flow/config.mk $(LEVEL_CONFIG))
SETTINGS_FILES := $(sort flow/settings.tcl $(FLOW_SETTINGS))

# PATHS
NSG_ROOT := $(CURDIR)
BUILD := build/$(LEVEL)
STAMPS := $(BUILD)/stamps
RTL_LIST ?= rtl/files.f
RTL_ROOT ?= .
NSG_RTL_FILES := $(foreach file,$(shell cat $(RTL_LIST) 2>/dev/null),$(abspath $(RTL_ROOT)/$(file)))
# The design's own RTL as the change stages read it: the spares and both rounding revisions. It is rtl/ itself
# until a later change to rtl/ must stay out of these stages' rebuild. STAGE_RTL_ROOT then names a copy of the
# release's RTL, which holds rtl/ with its own files.f.
STAGE_RTL_ROOT ?= .
DESIGN_RTL_FILES := $(foreach file,$(shell cat $(STAGE_RTL_ROOT)/rtl/files.f),$(abspath $(STAGE_RTL_ROOT)/$(file)))

include $(LEVEL_CONFIG)

# TOOLS
export NSG_BUILD := $(BUILD)
export NSG_SETTINGS := $(FLOW_SETTINGS)
OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit
TIMED = /usr/bin/time -f '$(notdir $(basename $@)) %e s' -a -o $(BUILD)/logs/runtimes.txt
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(NSG_ROOT)/$(LEVEL_CONFIG) NSG_ROOT=$(NSG_ROOT) NSG_RTL_FILES="$(NSG_RTL_FILES)" \
  WORK_HOME=$(NSG_ROOT)/$(BUILD)/orfs RESULTS_DIR=$(NSG_ROOT)/$(BUILD) LOG_DIR=$(NSG_ROOT)/$(BUILD)/logs \
  REPORTS_DIR=$(NSG_ROOT)/$(BUILD)/reports OBJECTS_DIR=$(NSG_ROOT)/$(BUILD)/objects

# CONTENT HASHES
# A stage reruns when the hash of its inputs changes, whatever their dates, because the checkout is laid anew
# while build/ survives. Each hash takes in the one before it, so a change reruns every later stage.
stage_hash = $(shell (echo '$(1)'; cat $(2) 2>&1) | sha256sum | cut -c1-16)
TOOL_VERSIONS := $(shell yosys -V; openroad -version 2>&1 | tail -1)
STAGE_COMMON := flow/scripts/common.tcl flow/scripts/back_end.tcl $(SETTINGS_FILES) constraints/nsg_func.sdc

SYNTH_HASH := $(call stage_hash,$(TOOL_VERSIONS),$(RTL_LIST) $(NSG_RTL_FILES) $(LEVEL_FILES) constraints/nsg_func.sdc)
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

# PICTURES
# The README's pictures, doc/nsg_layout.png and doc/nsg_s2_layout.png, show the placed cells of the level's final
# database coloured by unit, the macros by role and a frame round each spare cluster. They are written by this
# target (LEVEL=nsg_s2 for the derivative) and committed.
image: spare-route
	IMAGE_DB=$(BUILD)_spare/final.odb IMAGE_OUT=doc/$(LEVEL)_layout.png \
	  openroad -no_init -no_splash -threads 2 -exit -log $(BUILD)_spare/logs/image.log flow/scripts/image.tcl

# OWN CHECKS
# The targets that sign-off does not measure. Each prints one PASS or FAIL line and fails on a miss, with its
# logs under CHECK_LOGS. Until routing exists they read the detail-placed netlist, and the routed views are
# given on the command line: make check-power CHECK_NETLIST=... CHECK_SPEF=..., make check-topmetal2 CHECK_GDS=...
CHECKS := build/checks$(if $(filter nsg,$(LEVEL)),,/$(LEVEL))
CHECK_LOGS ?= $(CHECKS)
CHECK_THREADS ?= 4
CHECK_NETLIST ?= $(CHECKS)/7_dplace.v
CHECK_GATING_INPUT ?= $(CHECK_NETLIST)
CHECK_SPEF ?=
ALLOW_NO_SPEF ?= 0
CHECK_GDS ?= $(BUILD)/final.gds
CHECK_FLOORPLAN_DB ?= $(BUILD)/2_floorplan.odb
CHECK_LATENCY_SOURCE ?= build/signoff/$(LEVEL)/report.json
LATENCY_EXPECT ?= start=10 band_step=6 mains=8
CHECK_BENCH ?= model/nsg_model.sv tb/nsg_tb.sv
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

.PHONY: checks check-scan check-xprop check-power check-gating check-latency check-outline check-topmetal2 check-cases \
  check-decaps check-spares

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
	@$(CHECK_ENV) CHECK_BENCH="$(CHECK_BENCH)" CHECK_SDC=constraints/nsg_func.sdc CHECK_SPEF=$(CHECK_SPEF) ALLOW_NO_SPEF=$(ALLOW_NO_SPEF) \
	  CHECK_WORKLOAD="$(CHECK_WORKLOAD)" CHECK_POWER_MAX=0.15 \
	  $(CHECK_RUN) power $(CHECK_LOGS)/power.log scripts/check_power.sh $(CHECK_NETLIST) $(CHECK_LOGS)/power

check-gating: $(CHECK_GATING_INPUT)
	@$(CHECK_ENV) CHECK_DESIGN=$(CHECK_GATING_INPUT) CHECK_GATED_MIN=0.90 \
	  $(CHECK_RUN) gating $(CHECK_LOGS)/gating.log $(CHECK_OPENROAD) scripts/check_gating.tcl

check-latency:
	@$(CHECK_RUN) latency $(CHECK_LOGS)/latency.log \
	  scripts/check_latency.py $(CHECK_LATENCY_SOURCE) --expect $(LATENCY_EXPECT) --max 12

check-outline:
	@CHECK_FLOORPLAN_DB=$(CHECK_FLOORPLAN_DB) CHECK_UTILIZATION=54 CHECK_UTILIZATION_TOLERANCE=0.5 CHECK_ASPECT=1.5 \
	  CHECK_ASPECT_TOLERANCE=0.01 $(CHECK_RUN) outline $(CHECK_LOGS)/outline.log $(CHECK_OPENROAD) scripts/check_outline.tcl

check-topmetal2:
	@$(CHECK_RUN) topmetal2 $(CHECK_LOGS)/topmetal2.log $(PYTHON_EXE) scripts/check_topmetal2.py $(CHECK_GDS) $(CHECK_LAYERS)

# Every decap of the routed layout stands in the final one, unless the change's stage names it as displaced.
CHECK_DECAP_START ?= $(BUILD)/final.odb
CHECK_DECAP_FINAL ?= $(BUILD)_spare/final.odb
CHECK_DECAP_DISPLACED ?= $(BUILD)_spare/displaced_decaps.txt

check-decaps:
	@CHECK_DECAP_START=$(CHECK_DECAP_START) CHECK_DECAP_FINAL=$(CHECK_DECAP_FINAL) \
	  CHECK_DECAP_DISPLACED=$(CHECK_DECAP_DISPLACED) $(CHECK_RUN) decaps $(CHECK_LOGS)/decaps.log \
	  $(CHECK_OPENROAD) scripts/check_decaps.tcl

# Spare clusters of the spare layout against its plan, and the reach of every logic cell to a cluster point. The
# ECO levels are checked with CHECK_SPARE_DB=build/nsg_eco/final.odb and so on, against their base's plan.
CHECK_SPARE_DB ?= $(BUILD)_spare/final.odb
CHECK_SPARE_PLAN ?= $(BUILD)_spare/spare_plan.tsv
CHECK_SPARE_SETTINGS ?= $(LEVEL_DIR)/spare_settings.tcl

check-spares:
	@CHECK_SPARE_DB=$(CHECK_SPARE_DB) CHECK_SPARE_PLAN=$(CHECK_SPARE_PLAN) CHECK_SPARE_SETTINGS=$(CHECK_SPARE_SETTINGS) \
	  $(CHECK_RUN) spares $(CHECK_LOGS)/spares.log $(CHECK_OPENROAD) scripts/check_spares.tcl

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

# One spare gate destroyed, and one spare gate input moved from its tie net onto the nearest logic cell's output
$(CASES)/spare_removed.odb $(CASES)/spare_input_on_logic.odb: $(CASES)/%.odb: tests/cases/spare_faults.tcl $(CHECK_SPARE_DB)
	@mkdir -p $(@D)
	CASE_DB=$(CHECK_SPARE_DB) CASE_SETTINGS=$(CHECK_SPARE_SETTINGS) CASE_FAULT=$* CASE_OUT=$@ \
	  $(CHECK_OPENROAD) -log $(CASES)/$*.log tests/cases/spare_faults.tcl > /dev/null

$(CASES)/gating_all_gated.v: tests/cases/gating_one_ungated.v
	@mkdir -p $(@D)
	sed 's/\.Q(q\[8\]), \.CLK(clock_buffered)/.Q(q[8]), .CLK(gated)/' $< > $@

# expect,RESULT,TARGET,CASE,VARIABLES runs the target with its logs in CASES/CASE, and notes a miss unless
# its line starts with RESULT.
expect = { $(MAKE) --no-print-directory $(2) $(4) CHECK_LOGS=$(CASES)/$(3) 2>&1 || true; } | { grep -v '^make\[' || true; } \
  | tee $(CASES)/result.txt; \
  grep -q '^$(1) ' $(CASES)/result.txt || echo "$(2) $(4) did not give $(1)" >> $(CASES)/misses.txt

check-cases: $(CASES)/chain_cut.v $(CASES)/scan_enable_lost.v $(CASES)/unreset_output.v $(CASES)/gates_replaced.v \
  $(CASES)/skewed_clocks.v $(CASES)/flop_off_chain.v $(CASES)/spare_removed.odb $(CASES)/spare_input_on_logic.odb \
  $(CASES)/outline_wide.odb $(CASES)/outline_large.odb $(CASES)/gating_all_gated.v $(CHECK_CELL_MODELS)
	@rm -f $(CASES)/misses.txt
	@$(call expect,FAIL,check-scan,chain_cut,CHECK_NETLIST=$(CASES)/chain_cut.v)
	@$(call expect,FAIL,check-scan,scan_enable_lost,CHECK_NETLIST=$(CASES)/scan_enable_lost.v)
	@$(call expect,PASS,check-scan,skewed_clocks,CHECK_NETLIST=$(CASES)/skewed_clocks.v)
	@$(call expect,FAIL,check-scan,flop_off_chain,CHECK_NETLIST=$(CASES)/flop_off_chain.v)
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
	@$(call expect,PASS,check-decaps,decaps_kept,)
	@$(if $(filter nsg_s2,$(LEVEL)),$(call expect,FAIL,check-decaps,no_decaps,CHECK_DECAP_FINAL=$(BUILD)/9_grt.odb))
	@$(call expect,PASS,check-spares,spares_placed,)
	@$(call expect,FAIL,check-spares,spare_removed,CHECK_SPARE_DB=$(CASES)/spare_removed.odb)
	@$(call expect,FAIL,check-spares,spare_input_on_logic,CHECK_SPARE_DB=$(CASES)/spare_input_on_logic.odb)
	@if [ -s $(CASES)/misses.txt ]; then cat $(CASES)/misses.txt; echo "FAIL cases: $$(wc -l < $(CASES)/misses.txt) misses"; exit 1; fi
	@echo "PASS cases: every check gave the expected result on its bad and clean inputs"

# BACK END
# Clock tree, routing, stream-out and hand-off views, keyed by content hashes like the stages above.
BACK_END_COMMON := $(STAGE_COMMON)
CTS_HASH := $(call stage_hash,$(DPLACE_HASH),flow/scripts/cts.tcl $(BACK_END_COMMON))
GRT_HASH := $(call stage_hash,$(CTS_HASH),flow/scripts/grt.tcl flow/scripts/grt_finish.tcl flow/scripts/grt_resume.tcl \
  $(BACK_END_COMMON))
ROUTE_HASH := $(call stage_hash,$(GRT_HASH),flow/scripts/route.tcl $(BACK_END_COMMON))
ECO_HASH := $(call stage_hash,$(ROUTE_HASH),flow/scripts/timing_eco.tcl $(BACK_END_COMMON))
GDS_HASH := $(call stage_hash,$(ECO_HASH),$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
  $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map)
VIEW_SCRIPTS := flow/scripts/views.tcl flow/scripts/timing_model.tcl flow/scripts/driver_delay.tcl flow/scripts/handoff_sdc.tcl \
  flow/scripts/spare_list.tcl \
  constraints/nsg_shift.sdc
VIEWS_HASH := $(call stage_hash,$(GDS_HASH),$(VIEW_SCRIPTS) $(BACK_END_COMMON))
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typ fast

.PHONY: cts grt grt-resume route timing-eco gds views

cts: $(STAMPS)/cts.$(CTS_HASH)
$(STAMPS)/cts.$(CTS_HASH): | $(STAMPS)/dplace.$(DPLACE_HASH)
	rm -f $(STAMPS)/cts.*
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/8_cts.log flow/scripts/cts.tcl
	touch $@

grt: $(STAMPS)/grt.$(GRT_HASH)

# GRT_RESUME finishes a global-route stage from its checkpoint (9_grt_repaired.odb) in a fresh session, with the
# placement routed whole.
GRT_RESUME = /usr/bin/time -f 'grt-resume %e s' -a -o $(BUILD)/logs/runtimes.txt \
  $(OPENROAD) -log $(BUILD)/logs/9_grt_resume.log flow/scripts/grt_resume.tcl

# Where the incremental route after repair fails, grt.tcl ends its session after writing 9_grt_resume.txt, and
# the stage is finished from the checkpoint.
$(STAMPS)/grt.$(GRT_HASH): | $(STAMPS)/cts.$(CTS_HASH)
	rm -f $(STAMPS)/grt.* $(BUILD)/9_grt.odb $(BUILD)/9_grt_repaired.odb $(BUILD)/9_grt_failed.odb $(BUILD)/9_grt_resume.txt
	$(TIMED) $(OPENROAD) -log $(BUILD)/logs/9_grt.log flow/scripts/grt.tcl
	if [ -f $(BUILD)/9_grt_resume.txt ]; then $(GRT_RESUME); fi
	@test -s $(BUILD)/9_grt.odb || { echo "grt: the stage wrote no $(BUILD)/9_grt.odb"; exit 1; }
	touch $@

# The same finish by hand, for a stage whose checkpoint was written by an earlier run.
grt-resume: | $(STAMPS)/cts.$(CTS_HASH)
	@test -f $(BUILD)/9_grt_repaired.odb || { echo "grt-resume: no checkpoint $(BUILD)/9_grt_repaired.odb"; exit 1; }
	rm -f $(STAMPS)/grt.*
	$(GRT_RESUME)
	touch $(STAMPS)/grt.$(GRT_HASH)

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
NSG_GDS_FILES := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds $(NSG_MACROS:%=$(NSG_SRAM)/gds/%.gds)
# The SRAM layouts hold empty placeholder cells, which the merge accepts by name.
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# stream_gds,FOLDER writes FOLDER/final.gds from FOLDER/final.def
define stream_gds
	rm -f $(1)/final.gds
	@mkdir -p $(1)/objects
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	  --output $(1)/objects/klayout.lyt --reference-dir $(1) --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  --lef-files $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  $(ADDITIONAL_LEFS)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' /usr/bin/time -f 'gds %e s' -a -o $(1)/logs/runtimes.txt klayout -zz \
	  -rd design_name=$(DESIGN_NAME) -rd in_def=$(1)/final.def -rd in_files="$(NSG_GDS_FILES)" \
	  -rd seal_file= -rd out_file=$(1)/final.gds -rd tech_file=$(1)/objects/klayout.lyt \
	  -rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py \
	  > $(1)/logs/12_gds.log 2>&1 || { tail -20 $(1)/logs/12_gds.log; exit 1; }
endef

gds: $(STAMPS)/gds.$(GDS_HASH)
$(STAMPS)/gds.$(GDS_HASH): | $(STAMPS)/eco.$(ECO_HASH)
	rm -f $(STAMPS)/gds.*
	$(call stream_gds,$(BUILD))
	touch $@

# write_views,FOLDER writes FOLDER/views from FOLDER/final.odb and final.gds. Each Liberty view is written in a
# session that loads its own corner alone, and the three sessions run side by side at four threads each. The
# levels that hold spare cells set SPARE_LIST=1 for their views, which then list the spares.
SPARE_LIST ?= 0

define write_views
	rm -rf $(1)/views
	@mkdir -p $(1)/views
	NSG_BUILD=$(1) $(OPENROAD) -log $(1)/logs/13_views.log flow/scripts/views.tcl
	$(if $(filter 1,$(SPARE_LIST)),NSG_BUILD=$(1) $(OPENROAD) -log $(1)/logs/13_spares.log flow/scripts/spare_list.tcl)
	models=""; \
	for corner in $(VIEW_CORNERS); do \
	  NSG_BUILD=$(1) VIEW_CORNER=$$corner VIEWS_THREADS=4 $(OPENROAD) -log $(1)/logs/13_model_$$corner.log \
	    flow/scripts/timing_model.tcl > /dev/null & models="$$models $$!"; \
	done; \
	status=0; for model in $$models; do wait $$model || status=1; done; \
	[ $$status = 0 ] || { echo "views: a timing model failed, see $(1)/logs/13_model_*.log"; exit 1; }
	cp $(1)/final.gds $(1)/views/$(DESIGN_NAME).gds
	cp constraints/nsg_func.sdc constraints/nsg_shift.sdc $(1)/views
	$(MAKE) --no-print-directory handoff-sdc BUILD=$(1)
endef

views: $(STAMPS)/views.$(VIEWS_HASH)
$(STAMPS)/views.$(VIEWS_HASH): | $(STAMPS)/gds.$(GDS_HASH)
	rm -f $(STAMPS)/views.*
	$(call write_views,$(BUILD))
	touch $@

include flow/views.mk

clean-flow:
	rm -rf $(BUILD)

# PATCH TOOLING
# The patch tooling reads the design's RTL with the level's defines.
PATCH_DEFINES := $(patsubst -D%,--define %,$(filter -D%,$(VERILOG_DEFINES)))

include flow/spares.mk

# ECO REVISION
# nsg_eco is the base's final database, which carries the spare cells, with the rounding write-back patched in. The ECO's RTL and bench are the committed ones with the patches in eco/ applied to a copy, which is
# synthesized afresh for the proof.
ECO_BUILD := build/nsg_eco
ECO_TREE := $(ECO_BUILD)/tree
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_PATCHES := eco/nsg_section.patch eco/nsg_tb.patch
ECO_SOURCES := $(STAGE_RTL_ROOT)/rtl/files.f $(DESIGN_RTL_FILES) design.json $(wildcard tb/*.sv model/*.sv)
ECO_OPENROAD := env NSG_BUILD=$(ECO_BUILD) NSG_BASE=$(SPARE_BUILD) $(OPENROAD)
ECO_TIMED = /usr/bin/time -f '$(notdir $(basename $@)) %e s' -a -o $(ECO_BUILD)/logs/runtimes.txt

# The layout stages follow the RTL patch alone, so that a change of the bench rebuilds no layout.
ECO_TREE_HASH := $(call stage_hash,$(TOOL_VERSIONS),$(ECO_PATCHES) $(ECO_SOURCES) eco/tree_design.py)
ECO_RTL_HASH := $(call stage_hash,$(TOOL_VERSIONS),eco/nsg_section.patch $(STAGE_RTL_ROOT)/rtl/files.f $(DESIGN_RTL_FILES))
ECO_PATCH_HASH := $(call stage_hash,$(ECO_RTL_HASH) $(SPARE_ROUTE_HASH),eco/netlist_patch.py eco/netlist_tools.py \
  eco/netlist_equiv.py eco/netlist_edits.py scripts/write_netlist.tcl)
ECO_ROUTE_HASH := $(call stage_hash,$(ECO_PATCH_HASH),flow/scripts/eco_route.tcl flow/scripts/eco_patch.tcl \
  flow/scripts/eco_round.tcl flow/eco_settings.tcl $(BACK_END_COMMON))
ECO_REPAIR_HASH := $(call stage_hash,$(ECO_ROUTE_HASH),flow/scripts/eco_repair.tcl flow/scripts/eco_round.tcl flow/eco_settings.tcl)
ECO_GDS_HASH := $(call stage_hash,$(ECO_REPAIR_HASH),$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
  $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map)

.PHONY: eco-tree eco-synth eco-patch eco-route eco-repair eco-gds eco-views eco

# Patched copy of the RTL, bench and model, with its own design description and files list
eco-tree: $(ECO_STAMPS)/tree.$(ECO_TREE_HASH)
$(ECO_STAMPS)/tree.$(ECO_TREE_HASH):
	rm -rf $(ECO_TREE) $(ECO_STAMPS)/tree.*
	mkdir -p $(ECO_TREE) $(ECO_STAMPS) $(ECO_BUILD)/logs
	cp -r $(STAGE_RTL_ROOT)/rtl tb model design.json $(ECO_TREE)
	for patch in $(ECO_PATCHES); do patch -d $(ECO_TREE) -p1 --no-backup-if-mismatch -F0 < $$patch; done
	python3 eco/tree_design.py design.json $(ECO_TREE) $(ECO_BUILD)/design.json
	sed 's|^|$(ECO_TREE)/|' $(STAGE_RTL_ROOT)/rtl/files.f > $(ECO_BUILD)/rtl.f
	sed 's|^|$(abspath $(STAGE_RTL_ROOT))/|' $(STAGE_RTL_ROOT)/rtl/files.f > $(ECO_BUILD)/base_rtl.f
	sed 's|^|$(NSG_ROOT)/$(ECO_TREE)/|' $(STAGE_RTL_ROOT)/rtl/files.f > $(ECO_BUILD)/eco_rtl.f
	touch $@

# The ECO RTL synthesized by the base flow, for the equivalence proof of the patched layout
eco-synth: eco-tree
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD)/synth RTL_LIST=$(ECO_BUILD)/rtl.f RTL_ROOT=.

# The patch is computed on the netlist of the base's final database, so that it meets the nets that repair and
# routing left, and is proved against the ECO RTL before the database is touched.
eco-patch: $(ECO_STAMPS)/patch.$(ECO_PATCH_HASH)
$(ECO_STAMPS)/patch.$(ECO_PATCH_HASH): | $(ECO_STAMPS)/tree.$(ECO_TREE_HASH) $(SPARE_STAMPS)/route.$(SPARE_ROUTE_HASH)
	rm -rf $(ECO_STAMPS)/patch.* $(ECO_BUILD)/patch
	mkdir -p $(ECO_BUILD)/patch
	CHECK_ODB=$(SPARE_BUILD)/final.odb CHECK_OUT=$(ECO_BUILD)/patch/base.v \
	  $(CHECK_OPENROAD) -log $(ECO_BUILD)/logs/eco_base_netlist.log scripts/write_netlist.tcl > /dev/null
	$(ECO_TIMED) python3 eco/netlist_patch.py --netlist $(ECO_BUILD)/patch/base.v --base-rtl $(ECO_BUILD)/base_rtl.f \
	  --eco-rtl $(ECO_BUILD)/eco_rtl.f --out $(ECO_BUILD)/patch 2>&1 | tee $(ECO_BUILD)/logs/eco_patch.log
	python3 eco/netlist_edits.py $(ECO_BUILD)/patch/base.json $(ECO_BUILD)/patch/patched.json \
	  $(ECO_BUILD)/patch/edits.tcl | tee -a $(ECO_BUILD)/logs/eco_patch.log
	touch $@

eco-route: $(ECO_STAMPS)/route.$(ECO_ROUTE_HASH)
$(ECO_STAMPS)/route.$(ECO_ROUTE_HASH): | $(ECO_STAMPS)/patch.$(ECO_PATCH_HASH)
	rm -f $(ECO_STAMPS)/route.*
	$(ECO_TIMED) $(ECO_OPENROAD) -log $(ECO_BUILD)/logs/10_eco_route.log flow/scripts/eco_route.tcl
	touch $@

eco-repair: $(ECO_STAMPS)/repair.$(ECO_REPAIR_HASH)
$(ECO_STAMPS)/repair.$(ECO_REPAIR_HASH): | $(ECO_STAMPS)/route.$(ECO_ROUTE_HASH)
	rm -f $(ECO_STAMPS)/repair.*
	$(ECO_TIMED) $(ECO_OPENROAD) -log $(ECO_BUILD)/logs/11_eco_repair.log flow/scripts/eco_repair.tcl
	touch $@

ECO_VIEWS_HASH := $(call stage_hash,$(ECO_GDS_HASH),$(VIEW_SCRIPTS) $(BACK_END_COMMON))

eco-gds: $(ECO_STAMPS)/gds.$(ECO_GDS_HASH)
$(ECO_STAMPS)/gds.$(ECO_GDS_HASH): | $(ECO_STAMPS)/repair.$(ECO_REPAIR_HASH)
	rm -f $(ECO_STAMPS)/gds.*
	$(call stream_gds,$(ECO_BUILD))
	touch $@

eco-views: $(ECO_STAMPS)/views.$(ECO_VIEWS_HASH)
$(ECO_STAMPS)/views.$(ECO_VIEWS_HASH): SPARE_LIST = 1
$(ECO_STAMPS)/views.$(ECO_VIEWS_HASH): | $(ECO_STAMPS)/gds.$(ECO_GDS_HASH)
	rm -f $(ECO_STAMPS)/views.*
	$(call write_views,$(ECO_BUILD))
	touch $@

eco: eco-synth eco-views

# DERIVATIVE
# nsg_s2 is the two-section shaper with seven macros, built by the base's stages with LEVEL=nsg_s2: make s2-place,
# s2-views and so on. The rounding trial computes the ECO's patch on its routed netlist, without a layout.
S2_MAKE := $(MAKE) --no-print-directory LEVEL=nsg_s2

s2-%:
	$(S2_MAKE) $*

# SIGN-OFF
# Every level to GDS with its hand-off views, the whole sign-off run of each, the project's own checks on each
# final netlist with its typical-corner SPEF, and the checks of each level's hand-off SDC and Liberty views. Each
# part runs even when an earlier one misses, and the target fails if any did. The sign-off runs share the machine,
# five threads each.
SPARE_CHECKS := $(CHECKS)/spare
LEVEL_CHECKS := CHECK_NETLIST=$(SPARE_CHECKS)/final.v CHECK_SPEF=$(SPARE_BUILD)/views/nsg_typ.spef \
  CHECK_GATING_INPUT=$(SPARE_BUILD)/final.odb CHECK_GDS=$(SPARE_BUILD)/final.gds CHECK_LOGS=$(SPARE_CHECKS)
ECO_CHECKS := $(CHECKS)/nsg_eco
ECO_SIGNOFF_CHECKS := CHECK_NETLIST=$(ECO_CHECKS)/final.v CHECK_SPEF=$(ECO_BUILD)/views/nsg_typ.spef \
  CHECK_GATING_INPUT=$(ECO_BUILD)/final.odb CHECK_GDS=$(ECO_BUILD)/final.gds CHECK_LOGS=$(ECO_CHECKS) \
  CHECK_LATENCY_SOURCE=build/signoff/nsg_eco/report.json \
  CHECK_BENCH="$(ECO_TREE)/model/nsg_model.sv $(ECO_TREE)/tb/nsg_tb.sv"

$(ECO_CHECKS)/final.v: $(ECO_BUILD)/final.odb
	@mkdir -p $(@D)
	CHECK_ODB=$< CHECK_OUT=$@ $(CHECK_OPENROAD) -log $(ECO_CHECKS)/final.write.log scripts/write_netlist.tcl > /dev/null

$(SPARE_CHECKS)/final.v: $(SPARE_BUILD)/final.odb
	@mkdir -p $(@D)
	CHECK_ODB=$< CHECK_OUT=$@ $(CHECK_OPENROAD) -log $(SPARE_CHECKS)/final.write.log scripts/write_netlist.tcl > /dev/null

.PHONY: final-checks eco-final-checks view-checks signoff

# The own checks and the view checks of one level's routed database
final-checks:
	$(MAKE) --no-print-directory -k checks check-decaps check-spares $(LEVEL_CHECKS)

eco-final-checks:
	$(MAKE) --no-print-directory -k checks check-spares $(ECO_SIGNOFF_CHECKS) CHECK_SPARE_DB=$(ECO_BUILD)/final.odb

view-checks:
	$(MAKE) --no-print-directory -k handoff-sdc check-handoff-sdc check-timing-model

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the main figures, and RECORD_LEVELS does
# so for the levels it names, such as a new one. Neither goes with --release, which refuses to record. The base
# with its ECO and the derivative with its rounding revision are built side by side, and each level's sign-off run, own checks and view checks
# start as soon as its layout is built. Each part runs even when an earlier one misses, and the target fails if
# any did. Logs are in build/signoff.
SIGNOFF_FLAGS ?=
RECORD_LEVELS ?=
SIGNOFF_RUN = signoff run signoff/$(1).toml -j 5 $(SIGNOFF_FLAGS) $(if $(filter $(1),$(RECORD_LEVELS)),--record) \
  > build/signoff/$(1).log 2>&1

.PHONY: signoff-base signoff-derivative signoff-rounding

# The ECO's synthesis needs no layout, so it runs beside the base's build.
signoff-base:
	mkdir -p build/signoff; status=0; \
	$(MAKE) --no-print-directory eco-synth > build/signoff/build_nsg_eco_synth.log 2>&1 & eco_synth=$$!; \
	$(MAKE) --no-print-directory spare-views > build/signoff/build_nsg.log 2>&1 || { status=1; \
	  echo "signoff: the base build failed, see build/signoff/build_nsg.log"; }; \
	wait $$eco_synth || { status=1; echo "signoff: the ECO synthesis failed, see build/signoff/build_nsg_eco_synth.log"; }; \
	$(MAKE) --no-print-directory eco >> build/signoff/build_nsg.log 2>&1 || { status=1; \
	  echo "signoff: the ECO build failed, see build/signoff/build_nsg.log"; }; \
	$(call SIGNOFF_RUN,nsg) & base=$$!; \
	$(call SIGNOFF_RUN,nsg_eco) & eco=$$!; \
	wait $$base || status=1; \
	wait $$eco || status=1; \
	$(MAKE) --no-print-directory final-checks || status=1; \
	$(MAKE) --no-print-directory eco-final-checks || status=1; \
	$(MAKE) --no-print-directory view-checks BUILD=$(SPARE_BUILD) || status=1; \
	$(MAKE) --no-print-directory view-checks BUILD=$(ECO_BUILD) || status=1; \
	exit $$status

# The rounding revision starts from the derivative's final database, the spares included, and is built and
# signed off beside the derivative's views and sign-off.
signoff-derivative:
	mkdir -p build/signoff; status=0; \
	$(MAKE) --no-print-directory spare-route > build/signoff/build_$(LEVEL).log 2>&1 || { status=1; \
	  echo "signoff: the $(LEVEL) build failed, see build/signoff/build_$(LEVEL).log"; }; \
	$(MAKE) --no-print-directory signoff-rounding > build/signoff/checks_$(ROUNDING_LEVEL).log 2>&1 & rounding=$$!; \
	$(MAKE) --no-print-directory spare-views >> build/signoff/build_$(LEVEL).log 2>&1 || { status=1; \
	  echo "signoff: the $(LEVEL) views failed, see build/signoff/build_$(LEVEL).log"; }; \
	$(call SIGNOFF_RUN,$(LEVEL)) || status=1; \
	$(MAKE) --no-print-directory final-checks || status=1; \
	$(MAKE) --no-print-directory view-checks BUILD=$(SPARE_BUILD) || status=1; \
	wait $$rounding || { status=1; echo "signoff: $(ROUNDING_LEVEL) missed, see build/signoff/checks_$(ROUNDING_LEVEL).log"; }; \
	exit $$status

signoff-rounding:
	status=0; \
	$(MAKE) --no-print-directory rounding > build/signoff/build_$(ROUNDING_LEVEL).log 2>&1 || { status=1; \
	  echo "signoff: the $(ROUNDING_LEVEL) build failed, see build/signoff/build_$(ROUNDING_LEVEL).log"; }; \
	$(call SIGNOFF_RUN,$(ROUNDING_LEVEL)) || status=1; \
	$(MAKE) --no-print-directory rounding-final-checks || status=1; \
	$(MAKE) --no-print-directory view-checks BUILD=$(ROUNDING_BUILD) || status=1; \
	exit $$status

signoff:
	mkdir -p build/signoff; status=0; \
	$(MAKE) --no-print-directory signoff-base > build/signoff/checks_nsg.log 2>&1 & base=$$!; \
	$(S2_MAKE) signoff-derivative > build/signoff/checks_nsg_s2.log 2>&1 & derivative=$$!; \
	wait $$base || status=1; \
	wait $$derivative || status=1; \
	cat build/signoff/nsg.log build/signoff/nsg_eco.log build/signoff/nsg_s2.log build/signoff/nsg_s2_eco.log \
	  build/signoff/checks_nsg.log build/signoff/checks_nsg_s2.log build/signoff/checks_nsg_s2_eco.log; \
	exit $$status

# CI
# The landing test, with the levels side by side: the function checks of the sign-off command at every level,
# the flow through global placement with its own checks at both layouts, the early sign-off of the placed
# base and of the synthesized derivative and both rounding revisions, and the four-state crossing order test.
CI_LOGS := build/ci

ci-function:
	signoff run signoff/$(LEVEL).toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/ci-$(LEVEL)-function

ci-early: place
	signoff run signoff/$(LEVEL).toml -j 4 --early $(BUILD)/5_gplace.odb --out build/signoff/ci-$(LEVEL)-early

ci-synth-early: synth
	signoff run signoff/$(LEVEL).toml -j 4 --early $(BUILD)/1_2_yosys.v --out build/signoff/ci-$(LEVEL)-synth-early

ci-eco-function: eco-tree
	signoff run signoff/nsg_eco.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/ci-nsg_eco-function

ci-eco-early: eco-synth
	signoff run signoff/nsg_eco.toml -j 4 --early $(ECO_BUILD)/synth/1_2_yosys.v --out build/signoff/ci-nsg_eco-early

ci-rounding-function: rounding-tree
	signoff run signoff/$(ROUNDING_LEVEL).toml -j 4 --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci-$(ROUNDING_LEVEL)-function

ci-rounding-early: rounding-synth
	signoff run signoff/$(ROUNDING_LEVEL).toml -j 4 --early $(ROUNDING_BUILD)/synth/1_2_yosys.v \
	  --out build/signoff/ci-$(ROUNDING_LEVEL)-early

ci-base: ci-function ci-flow ci-early cdc-order-test
ci-eco: ci-eco-function ci-eco-early
ci-s2: ci-function ci-flow ci-synth-early
ci-s2-eco: ci-rounding-function ci-rounding-early

# Each level's part runs in the background with its own log, and every part runs to its end.
ci:
	mkdir -p $(CI_LOGS); status=0; pids=""; start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-base > $(CI_LOGS)/nsg.log 2>&1 & pids="$$pids $$!"; \
	$(MAKE) --no-print-directory ci-eco > $(CI_LOGS)/nsg_eco.log 2>&1 & pids="$$pids $$!"; \
	$(S2_MAKE) ci-s2 > $(CI_LOGS)/nsg_s2.log 2>&1 & pids="$$pids $$!"; \
	$(S2_MAKE) ci-s2-eco > $(CI_LOGS)/nsg_s2_eco.log 2>&1 & pids="$$pids $$!"; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in nsg nsg_eco nsg_s2 nsg_s2_eco; do echo "== $$level"; grep -E '^(SIGNOFF|PASS|FAIL|make.*Error)' $(CI_LOGS)/$$level.log || true; done; \
	echo "ci: $$(( $$(date +%s) - start )) s"; \
	[ $$status = 0 ] || { echo "CI FAIL: see $(CI_LOGS)/*.log"; exit 1; }; \
	echo "CI PASS: function at every level, flow through global placement at both layouts, early sign-off, crossing order"

.PHONY: ci ci-base ci-eco ci-s2 ci-s2-eco ci-function ci-early ci-synth-early ci-eco-function ci-eco-early \
  ci-rounding-function ci-rounding-early

include flow/rounding.mk
include flow/derivative_eco.mk
include tb/cdc_order.mk
include eco/tie_case.mk
include formal/mutants.mk
