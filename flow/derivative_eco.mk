# DERIVATIVE ROUNDING REVISION
# nsg_s2_eco is the derivative's final database, build/nsg_s2_spare/final.odb, which is its routed layout with the
# spare cells, with the rounding write-back of eco/ patched in. Its stages run with LEVEL=nsg_s2 (make
# s2-rounding-views and so on) and write only into build/nsg_s2_eco. The patch is computed over the whole
# design on the netlist of that database and proved on every register and clock gate enable. Its cells are placed
# with every other cell locked and the decaps kept, sign-off proves the placed netlist and runs the rounding cases
# at gate level, and only then are the changed nets routed. Only the patch's nets may be repaired.
ROUNDING_BUILD := $(BUILD)_eco
ROUNDING_TREE := $(ROUNDING_BUILD)/tree
ROUNDING_STAMPS := $(ROUNDING_BUILD)/stamps
ROUNDING_LOGS := $(ROUNDING_BUILD)/logs
ROUNDING_CHECK := $(ROUNDING_BUILD)/check
ROUNDING_LEVEL := $(LEVEL)_eco
RELEASE_FOLDERS := nsg_spare nsg_eco nsg_s2_spare nsg_s2_eco
ROUNDING_OPENROAD := env NSG_BUILD=$(ROUNDING_BUILD) NSG_BASE=$(SPARE_BUILD) $(OPENROAD)
ROUNDING_TIMED = /usr/bin/time -f '$(notdir $(basename $@)) %e s' -a -o $(ROUNDING_LOGS)/runtimes.txt
ROUNDING_SOURCES := $(ECO_PATCHES) $(ECO_SOURCES) designs/$(LEVEL).json

ROUNDING_TREE_HASH := $(call stage_hash,$(TOOL_VERSIONS),$(ROUNDING_SOURCES) eco/tree_design.py)
ROUNDING_PATCH_HASH := $(call stage_hash,$(TOOL_VERSIONS) $(VERILOG_DEFINES) $(SPARE_ROUTE_HASH),eco/nsg_section.patch \
  $(STAGE_RTL_ROOT)/rtl/files.f $(DESIGN_RTL_FILES) eco/netlist_patch.py eco/netlist_tools.py \
  eco/netlist_equiv.py eco/netlist_edits.py eco/patch_sections.py scripts/write_netlist.tcl)
ROUNDING_PLACE_HASH := $(call stage_hash,$(ROUNDING_PATCH_HASH),flow/scripts/rounding_place.tcl flow/scripts/eco_patch.tcl \
  flow/scripts/eco_round.tcl flow/eco_settings.tcl $(BACK_END_COMMON))
ROUNDING_CHECK_HASH := $(call stage_hash,$(ROUNDING_PLACE_HASH),eco/window_check.py signoff/$(ROUNDING_LEVEL).toml \
  signoff/$(LEVEL).limits.toml signoff/nsg.common.toml $(ROUNDING_SOURCES))
ROUNDING_ROUTE_HASH := $(call stage_hash,$(ROUNDING_PLACE_HASH),flow/scripts/rounding_route.tcl \
  flow/scripts/rounding_round.tcl flow/scripts/rounding_clocks.tcl scripts/def_patches.py)
ROUNDING_REPAIR_HASH := $(call stage_hash,$(ROUNDING_ROUTE_HASH),flow/scripts/rounding_repair.tcl \
  flow/scripts/rounding_round.tcl flow/scripts/rounding_clocks.tcl scripts/def_patches.py)
ROUNDING_GDS_HASH := $(call stage_hash,$(ROUNDING_REPAIR_HASH),$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
  $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map)
ROUNDING_VIEWS_HASH := $(call stage_hash,$(ROUNDING_GDS_HASH),$(VIEW_SCRIPTS) $(BACK_END_COMMON))

.PHONY: rounding-tree rounding-synth rounding-patch rounding-place rounding-check rounding-route rounding-repair \
  rounding-gds rounding-views rounding release-digests rounding-image

# Written once, from the build folder that made a release (DIGEST_BUILD), and committed:
# make release-digests RELEASE=N.N
DIGEST_BUILD ?= build
release-digests:
	test -n "$(RELEASE)"
	{ echo "# SHA-256 of each level's final DEF in release $(RELEASE), keyed by build folder, written by make release-digests"; \
	  echo "# tools: $$(yosys -V); $$(openroad -version 2>&1 | tail -1)"; \
	  for folder in $(RELEASE_FOLDERS); do echo "$$folder $$(sha256sum $(DIGEST_BUILD)/$$folder/final.def | cut -d' ' -f1)"; done; \
	} > flow/released/final_def_$(RELEASE).sha256

# Patched copy of the RTL, bench and model at the level's design description
rounding-tree: $(ROUNDING_STAMPS)/tree.$(ROUNDING_TREE_HASH)
$(ROUNDING_STAMPS)/tree.$(ROUNDING_TREE_HASH):
	rm -rf $(ROUNDING_TREE) $(ROUNDING_STAMPS)/tree.*
	mkdir -p $(ROUNDING_TREE) $(ROUNDING_STAMPS) $(ROUNDING_LOGS)
	cp -r $(STAGE_RTL_ROOT)/rtl tb model $(ROUNDING_TREE)
	for patch in $(ECO_PATCHES); do patch -d $(ROUNDING_TREE) -p1 --no-backup-if-mismatch -F0 < $$patch; done
	python3 eco/tree_design.py designs/$(LEVEL).json $(ROUNDING_TREE) $(ROUNDING_BUILD)/design.json
	sed 's|^|$(ROUNDING_TREE)/|' $(STAGE_RTL_ROOT)/rtl/files.f > $(ROUNDING_BUILD)/rtl.f
	sed 's|^|$(abspath $(STAGE_RTL_ROOT))/|' $(STAGE_RTL_ROOT)/rtl/files.f > $(ROUNDING_BUILD)/base_rtl.f
	sed 's|^|$(NSG_ROOT)/$(ROUNDING_TREE)/|' $(STAGE_RTL_ROOT)/rtl/files.f > $(ROUNDING_BUILD)/eco_rtl.f
	touch $@

# The patched copy synthesized by the level's flow: sign-off's files.synth
rounding-synth: rounding-tree
	$(MAKE) --no-print-directory synth BUILD=$(ROUNDING_BUILD)/synth RTL_LIST=$(ROUNDING_BUILD)/rtl.f RTL_ROOT=.

# The fresh synthesis runs beside the patch, which takes longer.
rounding-patch: $(ROUNDING_STAMPS)/patch.$(ROUNDING_PATCH_HASH)
$(ROUNDING_STAMPS)/patch.$(ROUNDING_PATCH_HASH): | $(ROUNDING_STAMPS)/tree.$(ROUNDING_TREE_HASH) \
  $(SPARE_STAMPS)/route.$(SPARE_ROUTE_HASH)
	rm -rf $(ROUNDING_STAMPS)/patch.* $(ROUNDING_BUILD)/patch
	mkdir -p $(ROUNDING_BUILD)/patch $(ROUNDING_LOGS)
	CHECK_ODB=$(SPARE_BUILD)/final.odb CHECK_OUT=$(ROUNDING_BUILD)/patch/base.v \
	  $(CHECK_OPENROAD) -log $(ROUNDING_LOGS)/rounding_base_netlist.log scripts/write_netlist.tcl > /dev/null
	$(MAKE) --no-print-directory rounding-synth > $(ROUNDING_LOGS)/rounding_synth.log 2>&1 & synth=$$!; \
	$(ROUNDING_TIMED) python3 eco/netlist_patch.py --netlist $(ROUNDING_BUILD)/patch/base.v \
	  --base-rtl $(ROUNDING_BUILD)/base_rtl.f --eco-rtl $(ROUNDING_BUILD)/eco_rtl.f --scope '' $(PATCH_DEFINES) \
	  --out $(ROUNDING_BUILD)/patch 2>&1 | tee $(ROUNDING_LOGS)/rounding_patch.log; \
	wait $$synth || { tail -20 $(ROUNDING_LOGS)/rounding_synth.log; exit 1; }
	python3 eco/netlist_edits.py $(ROUNDING_BUILD)/patch/base.json $(ROUNDING_BUILD)/patch/patched.json \
	  $(ROUNDING_BUILD)/patch/edits.tcl | tee -a $(ROUNDING_LOGS)/rounding_patch.log
	python3 eco/patch_sections.py $(ROUNDING_BUILD)/patch/base.json $(ROUNDING_BUILD)/patch/patched.json \
	  | tee -a $(ROUNDING_LOGS)/rounding_patch.log
	touch $@

rounding-place: $(ROUNDING_STAMPS)/place.$(ROUNDING_PLACE_HASH)
$(ROUNDING_STAMPS)/place.$(ROUNDING_PLACE_HASH): | $(ROUNDING_STAMPS)/patch.$(ROUNDING_PATCH_HASH)
	rm -f $(ROUNDING_STAMPS)/place.*
	$(ROUNDING_TIMED) $(ROUNDING_OPENROAD) -log $(ROUNDING_LOGS)/10_eco_place.log flow/scripts/rounding_place.tcl
	touch $@

# Sign-off's equivalence proof and the rounding cases of the bench (test=lanes: the full-scale two-section case and
# the write-back ties of both sections) at gate level, on the placed netlist and the fresh synthesis
rounding-check: $(ROUNDING_STAMPS)/check.$(ROUNDING_CHECK_HASH)
$(ROUNDING_STAMPS)/check.$(ROUNDING_CHECK_HASH): | $(ROUNDING_STAMPS)/place.$(ROUNDING_PLACE_HASH)
	rm -rf $(ROUNDING_STAMPS)/check.* $(ROUNDING_CHECK)
	mkdir -p $(ROUNDING_CHECK)
	$(MAKE) --no-print-directory rounding-synth > $(ROUNDING_LOGS)/rounding_synth.log 2>&1 \
	  || { tail -20 $(ROUNDING_LOGS)/rounding_synth.log; exit 1; }
	python3 eco/window_check.py signoff/$(ROUNDING_LEVEL).toml test=lanes $(ROUNDING_CHECK)/design.json \
	  $(ROUNDING_CHECK)/$(ROUNDING_LEVEL).toml
	signoff run $(ROUNDING_CHECK)/$(ROUNDING_LEVEL).toml -j 4 --only equiv,gatesim -D stage=10_eco_place \
	  --out $(ROUNDING_CHECK)/signoff > $(ROUNDING_LOGS)/rounding_check.log 2>&1 || true
	grep -E '^(PASS|FAIL|SIGNOFF) ' $(ROUNDING_LOGS)/rounding_check.log
	grep -q '^PASS  equiv ' $(ROUNDING_LOGS)/rounding_check.log
	grep -q '^PASS  gatesim ' $(ROUNDING_LOGS)/rounding_check.log
	touch $@

rounding-route: $(ROUNDING_STAMPS)/route.$(ROUNDING_ROUTE_HASH)
$(ROUNDING_STAMPS)/route.$(ROUNDING_ROUTE_HASH): | $(ROUNDING_STAMPS)/check.$(ROUNDING_CHECK_HASH)
	rm -f $(ROUNDING_STAMPS)/route.*
	$(ROUNDING_TIMED) $(ROUNDING_OPENROAD) -log $(ROUNDING_LOGS)/11_eco_route.log flow/scripts/rounding_route.tcl
	touch $@

rounding-repair: $(ROUNDING_STAMPS)/repair.$(ROUNDING_REPAIR_HASH)
$(ROUNDING_STAMPS)/repair.$(ROUNDING_REPAIR_HASH): | $(ROUNDING_STAMPS)/route.$(ROUNDING_ROUTE_HASH)
	rm -f $(ROUNDING_STAMPS)/repair.*
	$(ROUNDING_TIMED) $(ROUNDING_OPENROAD) -log $(ROUNDING_LOGS)/12_eco_repair.log flow/scripts/rounding_repair.tcl
	touch $@

rounding-gds: $(ROUNDING_STAMPS)/gds.$(ROUNDING_GDS_HASH)
$(ROUNDING_STAMPS)/gds.$(ROUNDING_GDS_HASH): | $(ROUNDING_STAMPS)/repair.$(ROUNDING_REPAIR_HASH)
	rm -f $(ROUNDING_STAMPS)/gds.*
	$(call stream_gds,$(ROUNDING_BUILD))
	touch $@

rounding-views: $(ROUNDING_STAMPS)/views.$(ROUNDING_VIEWS_HASH)
$(ROUNDING_STAMPS)/views.$(ROUNDING_VIEWS_HASH): SPARE_LIST = 1
$(ROUNDING_STAMPS)/views.$(ROUNDING_VIEWS_HASH): | $(ROUNDING_STAMPS)/gds.$(ROUNDING_GDS_HASH)
	rm -f $(ROUNDING_STAMPS)/views.*
	$(call write_views,$(ROUNDING_BUILD))
	touch $@

# The synthesis runs inside the patch stage, so it is named last here.
rounding: rounding-views rounding-synth

# OWN CHECKS
# The own checks of the routed revision, the decap check against the derivative's spare layout included
ROUNDING_CHECKS := $(CHECKS)/eco
ROUNDING_SIGNOFF_CHECKS := CHECK_NETLIST=$(ROUNDING_CHECKS)/final.v CHECK_SPEF=$(ROUNDING_BUILD)/views/nsg_typ.spef \
  CHECK_GATING_INPUT=$(ROUNDING_BUILD)/final.odb CHECK_GDS=$(ROUNDING_BUILD)/final.gds CHECK_LOGS=$(ROUNDING_CHECKS) \
  CHECK_LATENCY_SOURCE=build/signoff/$(ROUNDING_LEVEL)/report.json \
  CHECK_BENCH="$(ROUNDING_TREE)/model/nsg_model.sv $(ROUNDING_TREE)/tb/nsg_tb.sv" \
  CHECK_DECAP_START=$(SPARE_BUILD)/final.odb CHECK_DECAP_FINAL=$(ROUNDING_BUILD)/final.odb \
  CHECK_DECAP_DISPLACED=$(ROUNDING_BUILD)/displaced_decaps.txt

$(ROUNDING_CHECKS)/final.v: $(ROUNDING_BUILD)/final.odb
	@mkdir -p $(@D)
	CHECK_ODB=$< CHECK_OUT=$@ $(CHECK_OPENROAD) -log $(ROUNDING_CHECKS)/final.write.log scripts/write_netlist.tcl > /dev/null

.PHONY: rounding-final-checks

rounding-final-checks:
	$(MAKE) --no-print-directory -k checks check-decaps check-spares $(ROUNDING_SIGNOFF_CHECKS) \
	  CHECK_SPARE_DB=$(ROUNDING_BUILD)/final.odb

# PICTURE
# doc/nsg_s2_eco_layout.png: the level's picture with a ring round each cell of the rounding patch and its repair
rounding-image: rounding-repair
	IMAGE_DB=$(ROUNDING_BUILD)/final.odb IMAGE_OUT=doc/$(ROUNDING_LEVEL)_layout.png IMAGE_CHANGE=eco_ \
	  IMAGE_CHANGE_LABEL="rounding ECO" IMAGE_RING=8 \
	  openroad -no_init -no_splash -threads 2 -exit -log $(ROUNDING_LOGS)/image.log flow/scripts/image.tcl
