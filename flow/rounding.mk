# ROUNDING TRIAL
# The rounding patch of eco/ counted and timed on the final database of the level, without a layout:
# make rounding-trial, with LEVEL=nsg_s2 for the derivative. It writes only into ROUND, with its logs in
# ROUND/logs, and prints a summary.
ROUND := build/$(LEVEL)_round
ROUND_TREE := $(ROUND)/tree
ROUND_STAMPS := $(ROUND)/stamps
ROUND_LOGS := $(ROUND)/logs
ROUND_PATCHES := $(sort $(wildcard eco/*.patch))
ROUND_DEFINES := $(patsubst -D%,--define %,$(filter -D%,$(VERILOG_DEFINES)))
ROUND_OPENROAD := env NSG_BUILD=$(ROUND) NSG_BASE=$(BUILD) TRIAL_THREADS=$(CHECK_THREADS) $(CHECK_OPENROAD)

# Logic cells of a synthesis report, with buffers, delay cells, ties and macros aside
logic_cells = awk '/^ +[0-9]+ +[0-9.E+]+ +(sg13g2_|RM_)/ && $$3 !~ /^(sg13g2_(buf|dlygate|tie)|RM_)/ {n += $$1} END {print n}' $(1)

# Hashing the routed database takes about a second, so it is done only when the trial is asked for.
ifneq ($(filter rounding-trial round-synth,$(MAKECMDGOALS)),)
ROUND_TREE_HASH := $(call stage_hash,$(TOOL_VERSIONS),$(ROUND_PATCHES) $(STAGE_RTL_ROOT)/rtl/files.f $(DESIGN_RTL_FILES) \
  $(wildcard tb/*.sv model/*.sv))
ROUND_RTL_HASH := $(call stage_hash,$(TOOL_VERSIONS) $(VERILOG_DEFINES),$(shell grep -l '^+++ b/rtl/' /dev/null $(ROUND_PATCHES)) \
  $(STAGE_RTL_ROOT)/rtl/files.f $(DESIGN_RTL_FILES))
ROUND_PATCH_HASH := $(call stage_hash,$(ROUND_RTL_HASH),eco/netlist_patch.py eco/netlist_tools.py eco/netlist_equiv.py \
  eco/netlist_edits.py scripts/write_netlist.tcl $(BUILD)/final.odb)
ROUND_TIMING_HASH := $(call stage_hash,$(ROUND_PATCH_HASH),flow/scripts/eco_trial.tcl flow/scripts/eco_round.tcl \
  flow/eco_settings.tcl $(BACK_END_COMMON) $(BUILD)/objects/final/nsg_slow.spef \
  $(BUILD)/objects/final/nsg_fast.spef)
endif

.PHONY: rounding-trial round-synth

# Patched copy of the RTL, bench and model
$(ROUND_STAMPS)/tree.$(ROUND_TREE_HASH):
	@echo "rounding-trial: patched copy in $(ROUND_TREE)"
	@rm -rf $(ROUND_TREE) $(ROUND_STAMPS)/tree.*
	@mkdir -p $(ROUND_TREE) $(ROUND_STAMPS) $(ROUND_LOGS)
	@cp -r $(STAGE_RTL_ROOT)/rtl tb model $(ROUND_TREE)
	@(for patch in $(ROUND_PATCHES); do patch -d $(ROUND_TREE) -p1 --no-backup-if-mismatch -F0 < $$patch || exit 1; done) \
	  > $(ROUND_LOGS)/tree.log 2>&1 || { cat $(ROUND_LOGS)/tree.log; exit 1; }
	@sed 's|^|$(ROUND_TREE)/|' $(STAGE_RTL_ROOT)/rtl/files.f > $(ROUND)/rtl.f
	@sed 's|^|$(abspath $(STAGE_RTL_ROOT))/|' $(STAGE_RTL_ROOT)/rtl/files.f > $(ROUND)/base_rtl.f
	@sed 's|^|$(NSG_ROOT)/$(ROUND_TREE)/|' $(STAGE_RTL_ROOT)/rtl/files.f > $(ROUND)/eco_rtl.f
	@touch $@

# The synthesis stage keeps its own content hash, so it reruns only when the patched copy changes.
round-synth: $(ROUND_STAMPS)/tree.$(ROUND_TREE_HASH)
	@echo "rounding-trial: synthesis of the patched copy in $(ROUND)/synth"
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) synth BUILD=$(ROUND)/synth RTL_LIST=$(ROUND)/rtl.f RTL_ROOT=. \
	  LEVEL=$(LEVEL) NUM_CORES=$(CHECK_THREADS) > $(ROUND_LOGS)/synth.log 2>&1 || { tail -20 $(ROUND_LOGS)/synth.log; exit 1; }
	@echo "synthesis: $$($(call logic_cells,$(ROUND)/synth/reports/synth_stat.txt)) logic cells with the patch," \
	  "$$($(call logic_cells,$(BUILD)/reports/synth_stat.txt)) in the level's own synthesis" > $(ROUND_LOGS)/synth_cells.txt

# The patch is computed on the netlist of the routed database, as for the ECO revision, and proved against the
# patched RTL read with the level's defines.
$(ROUND_STAMPS)/patch.$(ROUND_PATCH_HASH): | $(ROUND_STAMPS)/tree.$(ROUND_TREE_HASH)
	@test -s $(BUILD)/final.odb || { echo "rounding-trial: $(BUILD)/final.odb is missing"; exit 1; }
	@echo "rounding-trial: netlist patch in $(ROUND)/patch"
	@rm -rf $(ROUND_STAMPS)/patch.* $(ROUND)/patch
	@mkdir -p $(ROUND)/patch
	@CHECK_ODB=$(BUILD)/final.odb CHECK_OUT=$(ROUND)/patch/base.v \
	  $(CHECK_OPENROAD) -log $(ROUND_LOGS)/base_netlist.log scripts/write_netlist.tcl > /dev/null
	@python3 eco/netlist_patch.py --netlist $(ROUND)/patch/base.v --base-rtl $(ROUND)/base_rtl.f \
	  --eco-rtl $(ROUND)/eco_rtl.f --out $(ROUND)/patch $(ROUND_DEFINES) > $(ROUND_LOGS)/patch.log 2>&1 \
	  || { tail -20 $(ROUND_LOGS)/patch.log; exit 1; }
	@python3 eco/netlist_edits.py $(ROUND)/patch/base.json $(ROUND)/patch/patched.json $(ROUND)/patch/edits.tcl \
	  >> $(ROUND_LOGS)/patch.log 2>&1 || { tail -20 $(ROUND_LOGS)/patch.log; exit 1; }
	@touch $@

# The routed database is read and never written.
$(ROUND_STAMPS)/timing.$(ROUND_TIMING_HASH): | $(ROUND_STAMPS)/patch.$(ROUND_PATCH_HASH)
	@echo "rounding-trial: placement and timing of the patch, log in $(ROUND_LOGS)/trial.log"
	@rm -f $(ROUND_STAMPS)/timing.*
	@$(ROUND_OPENROAD) flow/scripts/eco_trial.tcl > $(ROUND_LOGS)/trial.log 2>&1 || { tail -20 $(ROUND_LOGS)/trial.log; exit 1; }
	@touch $@

rounding-trial: $(ROUND_STAMPS)/timing.$(ROUND_TIMING_HASH) round-synth
	@{ echo "rounding trial of $(LEVEL) on $(BUILD)/final.odb"; \
	  cat $(ROUND_LOGS)/synth_cells.txt; \
	  grep -E '^(cells added|edits:)' $(ROUND_LOGS)/patch.log; \
	  grep -E '^trial( base| patched)?: ' $(ROUND_LOGS)/trial.log | grep -v -E ' (clk_fab|asynchronous|path delay) '; \
	} | tee $(ROUND_LOGS)/summary.txt
