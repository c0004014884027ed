# ============================================================================
# views.mk - hand-off views of both levels
# ============================================================================

VIEWS_OUT     := $(BUILD)/views
VIEWS_THREADS ?= 2
VIEWS_LEVELS  := rbu_slice rbu_top
VIEWS_CORNERS := slow typical fast
VIEWS_MODES   := func shift

# The ASAP7 extraction rules hold one corner, so one SPEF serves all three
# timing corners.
views_files = $(1).gds $(1).lef $(foreach corner,$(VIEWS_CORNERS),$(1)_$(corner).lib) \
  $(1).v $(1)_supplies.v $(1).spef $(foreach mode,$(VIEWS_MODES),$(1).$(mode).sdc) $(1)_pins.txt

# One script in the flow's environment, on the level's final database
views_run = $(call flow_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/$(2) FLOW_STAGE=6_final \
  NUM_CORES=$(VIEWS_THREADS) VIEWS_DIR=$(abspath $(VIEWS_OUT)/$(1)) \
  LOG_DIR=$(abspath $(VIEWS_OUT)/logs/$(1)) RUN_LOG_NAME_STEM=$(3)

# Every view is there and not empty, and each reads in its own tool
define views_check
	@missing=0; \
	for file in $(addprefix $(VIEWS_OUT)/$(1)/,$(call views_files,$(1))); do \
	  if [ ! -s $$file ]; then echo "views: $$file is missing or empty"; missing=1; fi; \
	done; \
	test $$missing -eq 0
	$(call views_run,$(1),scripts/check_views.tcl,check) VIEWS_CORNERS='$(VIEWS_CORNERS)' VIEWS_MODES='$(VIEWS_MODES)'
	$(foreach corner,slow fast,$(call views_run,$(1),scripts/check_view_timing.tcl,check_timing_$(corner)) CORNERS=$(corner) &&) true
	klayout -zz -r scripts/check_gds.py -rd gds=$(VIEWS_OUT)/$(1)/$(1).gds \
	  -rd lef=$(VIEWS_OUT)/$(1)/$(1).lef -rd top=$(1)
endef

# ----------------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------------
# The views come from the results of the last flow run and never rebuild a
# stage. Their sum holds the final stage's sum, which changes with every
# input of the flow, so make final followed by make views brings them up
# to date, and a missing final stage stops them.
define views_level
$(VIEWS_OUT)/stamps/$(1).sum: FORCE
	$$(call flow_sum,views,$(call flow_stamps,$(1))/final.sum flow/lib/abstract.tcl \
	  flow/lib/views.tcl flow/lib/views_sdc.tcl $(foreach mode,$(VIEWS_MODES),constraints/$(1).$(mode).sdc))

$(VIEWS_OUT)/stamps/$(1).built: $(VIEWS_OUT)/stamps/$(1).sum
	rm -rf $(VIEWS_OUT)/$(1) $(VIEWS_OUT)/logs/$(1) $$@
	mkdir -p $(VIEWS_OUT)/$(1) $(VIEWS_OUT)/logs/$(1)
	$(foreach corner,$(VIEWS_CORNERS),$$(call views_run,$(1),flow/lib/abstract.tcl,abstract_$(corner)) CORNERS=$(corner) &&) true
	$$(call views_run,$(1),flow/lib/views.tcl,views)
	$(foreach mode,$(VIEWS_MODES),$$(call views_run,$(1),flow/lib/views_sdc.tcl,sdc_$(mode)) VIEWS_MODE=$(mode) &&) true
	cp $(call flow_results,$(1))/6_final.gds $(VIEWS_OUT)/$(1)/$(1).gds
	cp $(call flow_results,$(1))/6_final.spef $(VIEWS_OUT)/$(1)/$(1).spef
	touch $$@

.PHONY: views-$(1)
views-$(1): $(VIEWS_OUT)/stamps/$(1).built
	$$(call views_check,$(1))
	@du -b $(addprefix $(VIEWS_OUT)/$(1)/,$(call views_files,$(1)))
endef

$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_level,$(level))))

.PHONY: views
views: $(addprefix views-,$(VIEWS_LEVELS))
