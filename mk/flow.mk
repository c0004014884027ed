# ============================================================================
# flow.mk - synthesis, floorplan and placement through ORFS
# ============================================================================

FLOW_OUT     := $(BUILD)/flow
FLOW_THREADS := 8
VARIANT      ?= base
BINS         ?=

# The platform's own list is replaced, so its entries are repeated here.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

flow_json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# STANDIN points rbu_slice at a throwaway body while its RTL is written.
# BINS synthesizes from a run-time copy of the package with that bin count.
FLOW_RTL_rbu_slice := $(call flow_json_files,rbu_slice)
FLOW_RTL_rbu_top   := $(call flow_json_files,rbu_top)
ifneq ($(STANDIN),)
FLOW_RTL_rbu_slice := rtl/common/rbu_pkg.sv rtl/common/rbu_sram.sv $(STANDIN)
endif
ifneq ($(BINS),)
FLOW_PACKAGE := $(FLOW_OUT)/package/bins$(BINS)/rbu_pkg.sv
FLOW_RTL_rbu_slice := $(patsubst rtl/common/rbu_pkg.sv,$(FLOW_PACKAGE),$(FLOW_RTL_rbu_slice))
FLOW_RTL_rbu_top   := $(patsubst rtl/common/rbu_pkg.sv,$(FLOW_PACKAGE),$(FLOW_RTL_rbu_top))

$(FLOW_PACKAGE): rtl/common/rbu_pkg.sv FORCE
	@mkdir -p $(dir $@)
	sed -E 's/(localparam int BINS *= *)[0-9]+;/\1$(BINS);/' $< > $@.new
	grep -q 'BINS *= *$(BINS);' $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endif

# ----------------------------------------------------------------------------
# ORFS call
# ----------------------------------------------------------------------------
flow_results = $(FLOW_OUT)/$(1)/results/asap7/$(1)/$(VARIANT)
flow_stamps  = $(FLOW_OUT)/$(1)/stamps/$(VARIANT)

flow_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  PROJECT=$(CURDIR) \
  SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) \
  WORK_HOME=$(abspath $(FLOW_OUT)/$(1)) \
  FLOW_VARIANT=$(VARIANT) \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  VERILOG_FILES='$(abspath $(FLOW_RTL_$(1)))'

# A stage's sum holds the hashes of its inputs and settings (config.mk for
# synthesis, then each stage's own .mk). It is rewritten
# only when they change, so a fresh checkout with newer dates reruns nothing
# and an edit reruns that stage and those after it.
define flow_sum
	@mkdir -p $(dir $@)
	@{ echo '$(1)'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $@ changed"; fi
endef

FLOW_TOOLS = $(shell yosys -V; openroad -version 2>/dev/null | tail -1)

# The top places the slices from the abstract of this slice run
ABSTRACT_STAGE ?= 6_final
SLICE_VARIANT  ?= base
SLICE_VIEWS   := $(FLOW_OUT)/rbu_slice/results/asap7/rbu_slice/$(SLICE_VARIANT)
FLOW_VIEWS_rbu_top := $(SLICE_VIEWS)/rbu_slice.lef $(SLICE_VIEWS)/rbu_slice_slow.latency $(foreach corner,slow typical fast,$(SLICE_VIEWS)/rbu_slice_$(corner).lib)
FLOW_VIEW_STEP_rbu_top := slice-views
# The slice's GDS is read only by the top's GDS merge
FLOW_FINAL_INPUTS_rbu_top := $(SLICE_VIEWS)/6_final.gds
# The top's pin helpers, read by its pin and chain scripts
FLOW_PLACE_INPUTS_rbu_top := flow/rbu_top/edge_pins.tcl

define flow_block
$(call flow_stamps,$(1))/synth.sum: $(FLOW_RTL_$(1)) FORCE
	$$(call flow_sum,$$(FLOW_TOOLS) $$(FLOW_DONT_USE) $$(FLOW_RTL_$(1)),\
	  $$(FLOW_RTL_$(1)) flow/$(1)/config.mk flow/lib/synth.tcl constraints/$(1).func.sdc)

$(call flow_stamps,$(1))/views.sum: $(call flow_stamps,$(1))/synth.sum $(FLOW_VIEW_STEP_$(1)) FORCE
	$$(call flow_sum,views,$$< $$(FLOW_VIEWS_$(1)))

$(call flow_stamps,$(1))/floorplan.sum: $(call flow_stamps,$(1))/views.sum FORCE
	$$(call flow_sum,floorplan,$$< flow/$(1)/floorplan.mk $$(wildcard $$(addprefix flow/$(1)/,floorplan.tcl macros.tcl channels.tcl pdn.tcl strap_tracks.tcl route_layers.tcl)) flow/lib/scan.tcl)

$(call flow_stamps,$(1))/place.sum: $(call flow_stamps,$(1))/floorplan.sum FORCE
	$$(call flow_sum,place,$$< flow/$(1)/place.mk flow/$(1)/pins.tcl $$(wildcard flow/$(1)/chains.tcl) flow/lib/supplies.tcl flow/lib/test_free.tcl flow/lib/legalized.tcl flow/lib/port_buffers.tcl $$(FLOW_PLACE_INPUTS_$(1)))

$(call flow_stamps,$(1))/cts.sum: $(call flow_stamps,$(1))/place.sum FORCE
	$$(call flow_sum,cts,$$< flow/$(1)/clock.mk flow/lib/clock_tree.tcl flow/lib/clock_repair.tcl $$(wildcard flow/$(1)/clock*.tcl))

$(call flow_stamps,$(1))/route.sum: $(call flow_stamps,$(1))/cts.sum FORCE
	$$(call flow_sum,route,$$< flow/$(1)/route.mk flow/lib/supplies.tcl flow/lib/setup_only.tcl $$(wildcard flow/$(1)/*_route.tcl))

$(call flow_stamps,$(1))/eco.sum: $(call flow_stamps,$(1))/route.sum FORCE
	$$(call flow_sum,eco,$$< flow/lib/eco.tcl flow/lib/eco_apply.tcl flow/lib/eco_hold.tcl flow/lib/eco_clock.tcl flow/lib/eco_route.tcl flow/lib/eco_reroute.tcl flow/lib/extract.tcl $$(wildcard flow/$(1)/eco.mk flow/$(1)/eco_*.tcl))

$(call flow_stamps,$(1))/final.sum: $(call flow_stamps,$(1))/eco.sum FORCE
	$$(call flow_sum,final,$$< $$(wildcard flow/$(1)/final.tcl) $$(FLOW_FINAL_INPUTS_$(1)))

$(call flow_results,$(1))/1_2_yosys.v: $(call flow_stamps,$(1))/synth.sum
	$$(call flow_orfs,$(1)) do-yosys-canonicalize do-yosys

$(call flow_results,$(1))/1_synth.odb: $(call flow_stamps,$(1))/views.sum $(call flow_results,$(1))/1_2_yosys.v
	$$(call flow_orfs,$(1)) do-1_synth

$(call flow_results,$(1))/2_floorplan.odb: $(call flow_stamps,$(1))/floorplan.sum $(call flow_results,$(1))/1_synth.odb
	$$(call flow_orfs,$(1)) do-floorplan

$(call flow_results,$(1))/3_3_place_gp.odb: $(call flow_stamps,$(1))/place.sum $(call flow_results,$(1))/2_floorplan.odb
	$$(call flow_orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(call flow_results,$(1))/3_place.odb: $(call flow_results,$(1))/3_3_place_gp.odb
	$$(call flow_orfs,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(call flow_results,$(1))/4_cts.odb: $(call flow_stamps,$(1))/cts.sum $(call flow_results,$(1))/3_place.odb
	$$(call flow_orfs,$(1)) do-cts

$(call flow_results,$(1))/5_1_grt.odb: $(call flow_stamps,$(1))/route.sum $(call flow_results,$(1))/4_cts.odb
	$$(call flow_orfs,$(1)) do-5_1_grt

$(call flow_results,$(1))/5_3_fillcell.odb: $(call flow_results,$(1))/5_1_grt.odb
	$$(call flow_orfs,$(1)) do-5_2_route do-5_3_fillcell

# The routed database after the threshold-voltage swap (flow/lib/eco.tcl)
# and the hold buffers (flow/lib/eco_hold.tcl, in up to three rounds), each
# round followed by the route of every net where the round asked for it
# (flow/lib/eco_reroute.tcl). The rounds write 5_route.odb as they go, so
# the recipe's end is a stamp of its own: a recipe stopped part way leaves
# none, and the next make runs it again from its first step. Top route 18
# was stopped in its second round, and its 5_route.odb would have been
# taken as finished.
$(call flow_stamps,$(1))/eco.done: $(call flow_stamps,$(1))/eco.sum $(call flow_results,$(1))/5_3_fillcell.odb
	rm -f $$@
	$$(call flow_run,$(1),flow/lib/eco.tcl,5_3_fillcell)
	$$(call flow_run,$(1),flow/lib/eco_apply.tcl,5_3_fillcell)
	$$(call flow_run,$(1),flow/lib/eco_hold.tcl,5_4_eco_swap)
	$$(call flow_run,$(1),flow/lib/eco_reroute.tcl,5_4_eco_swap)
	$$(call flow_run,$(1),flow/lib/eco_hold.tcl,5_route) FLOW_ECO_HOLD_ROUND=2
	$$(call flow_run,$(1),flow/lib/eco_reroute.tcl,5_route)
	$$(call flow_run,$(1),flow/lib/eco_hold.tcl,5_route_3) FLOW_ECO_HOLD_ROUND=3
	$$(call flow_run,$(1),flow/lib/eco_reroute.tcl,5_route_3)
	$$(call flow_orfs,$(1)) do-5_route.sdc
	touch $$@

$(call flow_results,$(1))/6_final.odb: $(call flow_stamps,$(1))/final.sum $(call flow_stamps,$(1))/eco.done
	$$(call flow_orfs,$(1)) do-finish

$(call flow_results,$(1))/6_final.gds: $(call flow_results,$(1))/6_final.odb
	$$(call flow_orfs,$(1)) do-gds

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) final-$(1) report-$(1)
synth-$(1): $(call flow_results,$(1))/1_2_yosys.v
floorplan-$(1): $(call flow_results,$(1))/2_floorplan.odb
place-$(1): $(call flow_results,$(1))/3_place.odb
cts-$(1): $(call flow_results,$(1))/4_cts.odb
grt-$(1): $(call flow_results,$(1))/5_1_grt.odb
route-$(1): $(call flow_stamps,$(1))/eco.done
final-$(1): $(call flow_results,$(1))/6_final.gds

# Abstract: LEF, and Liberty written one corner a session. Its script is
# taken by content, so a fresh checkout does not write the views again.
$(call flow_stamps,$(1))/abstract.sum: FORCE
	$$(call flow_sum,abstract,flow/lib/abstract.tcl)

$(call flow_results,$(1))/$(1).lef: $(call flow_stamps,$(1))/abstract.sum $(call flow_results,$(1))/$$(ABSTRACT_STAGE).odb
	$$(foreach corner,slow typical fast,$$(call flow_run,$(1),flow/lib/abstract.tcl,$$(ABSTRACT_STAGE)) CORNERS=$$(corner) RUN_LOG_NAME_STEM=abstract_$$(corner) &&) true

.PHONY: abstract-$(1)
abstract-$(1): $(call flow_results,$(1))/$(1).lef

# Figures, worst paths and a picture of one stage (default: placement)
report-$(1): $(call flow_results,$(1))/$$(FLOW_STAGE).odb
	$$(call flow_run,$(1),flow/lib/report.tcl,$$(FLOW_STAGE))
	klayout -zz -r flow/lib/picture.py $(if $(filter rbu_top,$(1)),-rd straps=0) \
	  -rd boxes=$(FLOW_OUT)/$(1)/reports/asap7/$(1)/$(VARIANT)/flow_$$(FLOW_STAGE)/boxes.txt \
	  -rd out=$(FLOW_OUT)/$(1)/reports/asap7/$(1)/$(VARIANT)/flow_$$(FLOW_STAGE)/layout.png

endef

FLOW_STAGE ?= 3_place
# One script in the flow's environment, on one stage's database
flow_run = $(call flow_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/$(2) \
  RUN_LOG_NAME_STEM=$(basename $(notdir $(2)))_$(3) FLOW_STAGE=$(3)

$(eval $(call flow_block,rbu_slice))
$(eval $(call flow_block,rbu_top))

# The slice's abstract and GDS come from its own run, in a make of its own variant
.PHONY: slice-views
slice-views:
	$(MAKE) --no-print-directory final-rbu_slice abstract-rbu_slice VARIANT=$(SLICE_VARIANT)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# CI places rbu_slice globally and holds that database to its constraints,
# macros and supplies. The floorplan and scan targets are judged once the
# cells are legal, and the top's constraints on its netlist.
# Either stage may name another database of the same run, such as a
# damaged copy that shows a check failing.
PLACED_STAGE ?= 3_3_place_gp
CHECK_STAGE  ?= 3_place
EARLY_OUT    := $(BUILD)/signoff

.PHONY: ci-flow check-floorplan early
ci-flow: $(call flow_results,rbu_slice)/$(PLACED_STAGE).odb
	$(call flow_run,rbu_slice,scripts/check_placed.tcl,$(PLACED_STAGE))

check-floorplan: $(call flow_results,rbu_slice)/$(CHECK_STAGE).odb
	$(call flow_run,rbu_slice,scripts/check_floorplan.tcl,$(CHECK_STAGE))

early: $(call flow_results,rbu_slice)/3_3_place_gp.odb $(call flow_results,rbu_top)/1_2_yosys.v
	failed=0; \
	signoff run signoff/rbu_slice.toml --early $(call flow_results,rbu_slice)/3_3_place_gp.odb \
	  --out $(EARLY_OUT)/rbu_slice.early || failed=1; \
	signoff run signoff/rbu_top.toml --early $(call flow_results,rbu_top)/1_2_yosys.v \
	  --out $(EARLY_OUT)/rbu_top.early || failed=1; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------------
.PHONY: synth floorplan place final FORCE
synth: synth-rbu_slice synth-rbu_top
floorplan: floorplan-rbu_slice floorplan-rbu_top
place: place-rbu_slice place-rbu_top
final: final-rbu_slice final-rbu_top
FORCE:
