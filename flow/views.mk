# HAND-OFF CONSTRAINTS
# One SDC for each mode and corner, with every budget as a plain number, written from the repository's
# constraints as OpenSTA reads them on the routed database. BUILD selects the level (build/nsg or build/nsg_eco).
VIEW_MODES := func shift
VIEWS_THREADS ?= 4
VIEWS_LOGS := $(BUILD)/logs/views
VIEWS_OPENROAD := openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_STA := sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_RUN := scripts/run_check.sh
HANDOFF_SDC := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN_NAME)_$(mode)_%.sdc))

.PHONY: handoff-sdc check-handoff-sdc check-timing-model check-views-cases

handoff-sdc: $(HANDOFF_SDC)

$(VIEWS)/$(DESIGN_NAME)_func_%.sdc: flow/scripts/handoff_sdc.tcl constraints/nsg_func.sdc $(BUILD)/final.odb \
  $(VIEWS)/$(DESIGN_NAME)_%.spef
	@mkdir -p $(VIEWS_LOGS)
	NSG_BUILD=$(BUILD) HANDOFF_MODE=func HANDOFF_CORNER=$* VIEWS_THREADS=$(VIEWS_THREADS) $(VIEWS_OPENROAD) \
	  -log $(VIEWS_LOGS)/handoff_func_$*.log flow/scripts/handoff_sdc.tcl > /dev/null

$(VIEWS)/$(DESIGN_NAME)_shift_%.sdc: flow/scripts/handoff_sdc.tcl constraints/nsg_shift.sdc $(BUILD)/final.odb \
  $(VIEWS)/$(DESIGN_NAME)_%.spef
	@mkdir -p $(VIEWS_LOGS)
	NSG_BUILD=$(BUILD) HANDOFF_MODE=shift HANDOFF_CORNER=$* VIEWS_THREADS=$(VIEWS_THREADS) $(VIEWS_OPENROAD) \
	  -log $(VIEWS_LOGS)/handoff_shift_$*.log flow/scripts/handoff_sdc.tcl > /dev/null

# BLOCK PORT TIMING
# Port slacks of the routed database with the repository's constraints and the extracted SPEF, one mode and
# corner a session as sign-off times them. Both view checks compare against these tables.
$(VIEWS_LOGS)/block_func_%.txt: scripts/check_handoff_sdc.tcl constraints/nsg_func.sdc $(BUILD)/final.odb \
  $(VIEWS)/$(DESIGN_NAME)_%.spef
	@mkdir -p $(VIEWS_LOGS)
	@NSG_BUILD=$(BUILD) CHECK_SIDE=block CHECK_MODE=func CHECK_CORNER=$* CHECK_TABLE=$@ \
	  $(VIEWS_OPENROAD) scripts/check_handoff_sdc.tcl > $(@:.txt=.log) 2>&1 \
	  || { echo "FAIL block timing: session failed (log $(@:.txt=.log))"; exit 1; }

$(VIEWS_LOGS)/block_shift_%.txt: scripts/check_handoff_sdc.tcl constraints/nsg_shift.sdc $(BUILD)/final.odb \
  $(VIEWS)/$(DESIGN_NAME)_%.spef
	@mkdir -p $(VIEWS_LOGS)
	@NSG_BUILD=$(BUILD) CHECK_SIDE=block CHECK_MODE=shift CHECK_CORNER=$* CHECK_TABLE=$@ \
	  $(VIEWS_OPENROAD) scripts/check_handoff_sdc.tcl > $(@:.txt=.log) 2>&1 \
	  || { echo "FAIL block timing: session failed (log $(@:.txt=.log))"; exit 1; }

# HAND-OFF SDC READ-BACK
# A fresh sta session on the netlist and SPEF views reads each hand-off SDC without a warning, and its port
# slacks must equal the block's within 10 ps. HANDOFF_SDC_DIR can point the check at other SDC files.
HANDOFF_PAIRS := func_slow func_fast shift_slow shift_fast
HANDOFF_SDC_DIR ?= $(VIEWS)
HANDOFF_CHECK_LOGS ?= $(VIEWS_LOGS)/handoff

check-handoff-sdc: $(HANDOFF_SDC) $(HANDOFF_PAIRS:%=$(VIEWS_LOGS)/block_%.txt)
	@rm -rf $(HANDOFF_CHECK_LOGS)
	@mkdir -p $(HANDOFF_CHECK_LOGS)
	@for pair in $(HANDOFF_PAIRS); do \
	  NSG_BUILD=$(BUILD) CHECK_SIDE=views CHECK_CORNER=$${pair#*_} \
	    CHECK_SDC=$(HANDOFF_SDC_DIR)/$(DESIGN_NAME)_$$pair.sdc CHECK_TABLE=$(HANDOFF_CHECK_LOGS)/views_$$pair.txt \
	    $(VIEWS_STA) scripts/check_handoff_sdc.tcl > $(HANDOFF_CHECK_LOGS)/views_$$pair.log 2>&1 || true; \
	done
	@CHECK_SIDE=compare CHECK_PAIRS="$(HANDOFF_PAIRS)" CHECK_BLOCK=$(VIEWS_LOGS) CHECK_TABLES=$(HANDOFF_CHECK_LOGS) \
	  $(VIEWS_RUN) handoff-sdc $(HANDOFF_CHECK_LOGS)/compare.log tclsh scripts/check_handoff_sdc.tcl

# TIMING MODEL
# Each Liberty view, as a black box at its corner with the functional hand-off SDC, against the block's own
# port timing. TIMING_MODEL_DIR can point the check at other Liberty files.
TIMING_MODEL_DIR ?= $(VIEWS)
TIMING_MODEL_LOGS ?= $(VIEWS_LOGS)/model

check-timing-model: $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN_NAME)_func_%.sdc) \
  $(VIEW_CORNERS:%=$(VIEWS_LOGS)/block_func_%.txt)
	@rm -rf $(TIMING_MODEL_LOGS)
	@mkdir -p $(TIMING_MODEL_LOGS)
	@for corner in $(VIEW_CORNERS); do \
	  CHECK_SIDE=model CHECK_CORNER=$$corner CHECK_MODEL=$(TIMING_MODEL_DIR)/$(DESIGN_NAME)_$$corner.lib \
	    CHECK_SDC=$(VIEWS)/$(DESIGN_NAME)_func_$$corner.sdc CHECK_TABLE=$(TIMING_MODEL_LOGS)/model_$$corner.txt \
	    $(VIEWS_STA) scripts/check_timing_model.tcl > $(TIMING_MODEL_LOGS)/model_$$corner.log 2>&1 || true; \
	done
	@CHECK_SIDE=compare CHECK_CORNERS="$(VIEW_CORNERS)" CHECK_BLOCK=$(VIEWS_LOGS) CHECK_TABLES=$(TIMING_MODEL_LOGS) \
	  $(VIEWS_RUN) timing-model $(TIMING_MODEL_LOGS)/compare.log tclsh scripts/check_timing_model.tcl

# BAD VIEWS
# Each view check must fail on a damaged input: a hand-off SDC with one port delay 50 ps late, missing hand-off
# SDC files, and a fast Liberty view that holds the slow corner's values. The read-back must pass on the views.
VIEWS_CASES := $(VIEWS_LOGS)/cases
VIEWS_CASE_LIST := \
  "PASS check-handoff-sdc HANDOFF_CHECK_LOGS=$(VIEWS_CASES)/clean" \
  "FAIL check-handoff-sdc HANDOFF_SDC_DIR=$(VIEWS_CASES)/port_delay HANDOFF_CHECK_LOGS=$(VIEWS_CASES)/port_delay/logs" \
  "FAIL check-handoff-sdc HANDOFF_SDC_DIR=$(VIEWS_CASES)/no_sdc HANDOFF_CHECK_LOGS=$(VIEWS_CASES)/no_sdc/logs" \
  "FAIL check-timing-model TIMING_MODEL_DIR=$(VIEWS_CASES)/slow_as_fast TIMING_MODEL_LOGS=$(VIEWS_CASES)/slow_as_fast/logs"

check-views-cases: $(HANDOFF_SDC)
	@rm -rf $(VIEWS_CASES)
	@mkdir -p $(VIEWS_CASES)/port_delay $(VIEWS_CASES)/no_sdc $(VIEWS_CASES)/slow_as_fast
	cp $(HANDOFF_SDC) $(VIEWS_CASES)/port_delay
	awk '{ print } /^set_input_delay -clock clk_smp -max .*seq_start/ { $$5 = sprintf("%.4f", $$5 + 0.05); \
	  $$6 = "[get_ports"; $$7 = "seq_start]"; NF = 7; print }' $(VIEWS)/$(DESIGN_NAME)_func_slow.sdc \
	  > $(VIEWS_CASES)/port_delay/$(DESIGN_NAME)_func_slow.sdc
	cp $(VIEWS)/$(DESIGN_NAME)_slow.lib $(VIEWS)/$(DESIGN_NAME)_typ.lib $(VIEWS_CASES)/slow_as_fast
	cp $(VIEWS)/$(DESIGN_NAME)_slow.lib $(VIEWS_CASES)/slow_as_fast/$(DESIGN_NAME)_fast.lib
	@for case in $(VIEWS_CASE_LIST); do \
	  set -- $$case; expected=$$1; shift; \
	  result=$$($(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory "$$@" 2>&1 \
	    | grep -E '^(PASS|FAIL) ' || true); \
	  echo "$$*: $$result"; \
	  [[ $$result == $$expected* ]] || echo "$$* did not give $$expected" >> $(VIEWS_CASES)/misses.txt; \
	done
	@if [ -s $(VIEWS_CASES)/misses.txt ]; then cat $(VIEWS_CASES)/misses.txt; echo "FAIL views cases"; exit 1; fi
	@echo "PASS views cases: the read-back passed on the views and each check failed on its damaged input"
