# SPARE CELLS
# A level's final layout is its routed layout with clusters of spare cells in its base layers. The spares go into
# free sites near the points of a grid, tied low, each cluster's flop on a clock leaf, and only their tie nets and
# the leaves are routed. Everything goes to SPARE_BUILD, whose final.odb is the level's final database and the
# start of its rounding revision. Each stage starts from the DEF that the one before it wrote.
SPARE_BUILD := $(BUILD)_spare
SPARE_STAMPS := $(SPARE_BUILD)/stamps
SPARE_LOGS := $(SPARE_BUILD)/logs
SPARE_SETTINGS := $(LEVEL_DIR)/spare_settings.tcl
SPARE_OPENROAD := env NSG_BUILD=$(SPARE_BUILD) NSG_BASE=$(BUILD) NSG_SPARE_SETTINGS=$(SPARE_SETTINGS) $(OPENROAD)
SPARE_TIMED = /usr/bin/time -f '$(notdir $(basename $@)) %e s' -a -o $(SPARE_LOGS)/runtimes.txt
SPARE_SCRIPTS := flow/scripts/spare_common.tcl scripts/def_patches.py flow/scripts/eco_round.tcl flow/eco_settings.tcl \
  $(sort flow/spare_settings.tcl $(SPARE_SETTINGS)) $(BACK_END_COMMON)

SPARE_PLACE_HASH := $(call stage_hash,$(ECO_HASH),flow/scripts/spare_place.tcl $(SPARE_SCRIPTS) \
  scripts/write_guides.tcl)
SPARE_ROUTE_HASH := $(call stage_hash,$(SPARE_PLACE_HASH),flow/scripts/spare_route.tcl flow/scripts/spare_connect.tcl \
  flow/scripts/spare_final.tcl flow/scripts/rounding_round.tcl scripts/splice_nets.py scripts/compare_nets.py \
  scripts/merge_guides.py scripts/join_segments.py)
SPARE_GDS_HASH := $(call stage_hash,$(SPARE_ROUTE_HASH),$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
  $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map)
SPARE_VIEWS_HASH := $(call stage_hash,$(SPARE_GDS_HASH),$(VIEW_SCRIPTS) $(BACK_END_COMMON))

.PHONY: spare-place spare-route spare-gds spare-views spare spare-name-case spare-join-case

spare-place: $(SPARE_STAMPS)/place.$(SPARE_PLACE_HASH)
$(SPARE_STAMPS)/place.$(SPARE_PLACE_HASH): | $(STAMPS)/eco.$(ECO_HASH)
	rm -rf $(SPARE_STAMPS)/place.* $(SPARE_BUILD)/10_spare_place.* $(SPARE_BUILD)/spare_plan.tsv
	mkdir -p $(SPARE_STAMPS) $(SPARE_LOGS)
	$(SPARE_TIMED) $(SPARE_OPENROAD) -log $(SPARE_LOGS)/10_spare_place.log flow/scripts/spare_place.tcl
	GUIDES_ODB=$(BUILD)/final.odb GUIDES_OUT=$(SPARE_BUILD)/base.guides \
	  $(OPENROAD) -log $(SPARE_LOGS)/base_guides.log scripts/write_guides.tcl
	touch $@

# Every net but the tie nets and the flops' leaves is held while they are routed. The router drops the held nets'
# wires from its database, so each pass's DEF is the one before with the routed nets' wiring spliced in, and every
# other section of the routing session's DEF must equal it. The router counts no open pin, so each pass ends with
# an extraction of the routed nets, and those left open are routed again, in at most SPARE_PASSES passes. The
# final guides are the routed layout's with each routed net's from its last pass, for the rounding stages, whose
# router reroutes a neighbour only inside its guides. A net that is still open after the last pass is written
# with its collinear segments that meet end to end joined (scripts/join_segments.py, the same shapes), since the
# extraction can leave part of a connected net unreached where two paths meet at a via on overlapping pin
# rectangles, and the extraction is run again on every routed net.
SPARE_PASSES := 3

spare-route: $(SPARE_STAMPS)/route.$(SPARE_ROUTE_HASH)
$(SPARE_STAMPS)/route.$(SPARE_ROUTE_HASH): | $(SPARE_STAMPS)/place.$(SPARE_PLACE_HASH)
	rm -rf $(SPARE_STAMPS)/route.* $(SPARE_BUILD)/final.* $(SPARE_BUILD)/objects/final $(SPARE_BUILD)/pass_* \
	  $(SPARE_BUILD)/joined
	start=$(SPARE_BUILD)/10_spare_place.def; nets=$(SPARE_BUILD)/routed_nets.txt; guides=$(SPARE_BUILD)/base.guides; \
	for pass in $$(seq 1 $(SPARE_PASSES)); do \
	  folder=$(SPARE_BUILD)/pass_$$pass; mkdir -p $$folder; \
	  SPARE_ROUTE_IN=$$start SPARE_ROUTE_NETS=$$nets SPARE_ROUTE_OUT=$$folder/route.def \
	    $(SPARE_TIMED) $(SPARE_OPENROAD) -log $(SPARE_LOGS)/11_spare_route_$$pass.log flow/scripts/spare_route.tcl; \
	  python3 scripts/splice_nets.py $$start $$folder/route.def $$nets $$folder/spliced.def \
	    | tee $(SPARE_LOGS)/splice_nets_$$pass.log; \
	  SPARE_CONNECT_DEF=$$folder/spliced.def SPARE_ROUTE_NETS=$(SPARE_BUILD)/routed_nets.txt SPARE_CONNECT_OPEN=$$folder/open.txt \
	    $(SPARE_OPENROAD) -log $(SPARE_LOGS)/11_spare_connect_$$pass.log flow/scripts/spare_connect.tcl; \
	  grep '^spare connect:' $(SPARE_LOGS)/11_spare_connect_$$pass.log; \
	  start=$$folder/spliced.def; nets=$$folder/open.txt; guides="$$guides $$folder/route.guides"; \
	  [ -s $$nets ] || break; \
	done; \
	if [ -s $$nets ]; then \
	  folder=$(SPARE_BUILD)/joined; mkdir -p $$folder; \
	  python3 scripts/join_segments.py $$start $$nets $$folder/joined.def | tee $(SPARE_LOGS)/join_segments.log; \
	  SPARE_CONNECT_DEF=$$folder/joined.def SPARE_ROUTE_NETS=$(SPARE_BUILD)/routed_nets.txt SPARE_CONNECT_OPEN=$$folder/open.txt \
	    $(SPARE_OPENROAD) -log $(SPARE_LOGS)/11_spare_connect_joined.log flow/scripts/spare_connect.tcl; \
	  grep '^spare connect:' $(SPARE_LOGS)/11_spare_connect_joined.log; \
	  start=$$folder/joined.def; nets=$$folder/open.txt; \
	fi; \
	[ ! -s $$nets ] || { echo "spare route: $$(wc -l < $$nets) nets still open after $(SPARE_PASSES) passes and the join"; exit 1; }; \
	cp $$start $(SPARE_BUILD)/final.def; \
	python3 scripts/merge_guides.py $(SPARE_BUILD)/final.guides $$guides | tee $(SPARE_LOGS)/merge_guides.log
	python3 scripts/compare_nets.py $(SPARE_BUILD)/10_spare_place.def $(SPARE_BUILD)/final.def \
	  $(SPARE_BUILD)/routed_nets.txt | tee $(SPARE_LOGS)/compare_nets.log
	$(SPARE_TIMED) $(SPARE_OPENROAD) -log $(SPARE_LOGS)/12_spare_final.log flow/scripts/spare_final.tcl
	touch $@

spare-gds: $(SPARE_STAMPS)/gds.$(SPARE_GDS_HASH)
$(SPARE_STAMPS)/gds.$(SPARE_GDS_HASH): | $(SPARE_STAMPS)/route.$(SPARE_ROUTE_HASH)
	rm -f $(SPARE_STAMPS)/gds.*
	$(call stream_gds,$(SPARE_BUILD))
	touch $@

spare-views: $(SPARE_STAMPS)/views.$(SPARE_VIEWS_HASH)
$(SPARE_STAMPS)/views.$(SPARE_VIEWS_HASH): SPARE_LIST = 1
$(SPARE_STAMPS)/views.$(SPARE_VIEWS_HASH): | $(SPARE_STAMPS)/gds.$(SPARE_GDS_HASH)
	rm -f $(SPARE_STAMPS)/views.*
	$(call write_views,$(SPARE_BUILD))
	touch $@

spare: spare-views

# JOIN CASE
# The join of collinear segments must fail when its output loses a shape: here one joined segment is dropped from
# every routed net that has a join.
spare-join-case: | $(SPARE_STAMPS)/route.$(SPARE_ROUTE_HASH)
	rm -rf $(SPARE_BUILD)/join-case
	mkdir -p $(SPARE_BUILD)/join-case
	python3 scripts/join_segments.py $(SPARE_BUILD)/final.def $(SPARE_BUILD)/routed_nets.txt \
	  $(SPARE_BUILD)/join-case/clean.def > $(SPARE_BUILD)/join-case/clean.out
	if JOIN_FAULT=1 python3 scripts/join_segments.py $(SPARE_BUILD)/final.def $(SPARE_BUILD)/routed_nets.txt \
	  $(SPARE_BUILD)/join-case/fault.def > $(SPARE_BUILD)/join-case/fault.out 2>&1; \
	  then echo "FAIL spare join case: a lost shape was not found"; exit 1; fi
	grep '^FAIL join: the shapes of' $(SPARE_BUILD)/join-case/fault.out
	@echo "PASS spare join case: the clean join kept every shape, and the lost one was found"

# NAME CASE
# The insertion must refuse to run on a database that already holds its names: here its own result.
spare-name-case: | $(SPARE_STAMPS)/route.$(SPARE_ROUTE_HASH)
	rm -rf $(SPARE_BUILD)/name-case
	mkdir -p $(SPARE_BUILD)/name-case/objects
	ln -s $(abspath $(SPARE_BUILD))/final.def $(SPARE_BUILD)/name-case/final.def
	ln -s $(abspath $(SPARE_BUILD))/objects/final $(SPARE_BUILD)/name-case/objects/final
	if env NSG_BUILD=$(SPARE_BUILD)/name-case/out NSG_BASE=$(SPARE_BUILD)/name-case NSG_SPARE_SETTINGS=$(SPARE_SETTINGS) \
	  $(OPENROAD) -log $(SPARE_BUILD)/name-case/place.log flow/scripts/spare_place.tcl > $(SPARE_BUILD)/name-case/place.out 2>&1; \
	  then echo "FAIL spare name case: the insertion ran on a database that holds its names"; exit 1; fi
	grep -E 'spare: (net )?\S+ is already in the netlist' $(SPARE_BUILD)/name-case/place.out
	@echo "PASS spare name case: the insertion refused names that the netlist holds"
