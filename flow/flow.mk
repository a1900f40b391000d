# Physical flow targets

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(CURDIR)/build
# Thread counts are fixed, so that a stage repeats exactly: four up to the clock tree, eight for routing and
# the final stage, where detailed routing takes most of the time.
FLOW_THREADS := 4
ROUTE_THREADS := 8
RTL_FILES ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv))

# Take a block's RTL from its design description, unless RTL_FILES is given on make's command line
design_files = $(if $(filter command line,$(origin RTL_FILES)),$(RTL_FILES),$(addprefix $(CURDIR)/,\
	$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CURDIR)/designs/$(1).json)))

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Run ORFS targets for a block
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(FLOW_BUILD)/$(1) \
	PROJECT_DIR=$(CURDIR) \
	RTL_FILES='$(or $($(1)_rtl),$(RTL_FILES))' \
	NUM_CORES=$(or $(2),$(FLOW_THREADS)) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	SKIP_REPORT_METRICS=1

# Hash a stage's inputs
# A stage's stamp is named by the hash of its own inputs and its parent's hash, so that make restarts from the
# first stage whose inputs changed in content. A stage's settings are its section of the block's config.mk.
# Settings name files relative to the checkout and leave out paths outside it, and input files count by their
# contents alone, so that a checkout in another folder finds the same stamps.
section = awk '/^\# [A-Za-z]+$$/ { on = ($$0 == "\# $(2)") } on' $(CURDIR)/flow/$(1)/config.mk
relative_paths = $(filter-out /%,$(patsubst $(CURDIR)/%,%,$(1)))
stage_hash = $(firstword $(shell { echo '$(call relative_paths,$(3))'; cat $(4) /dev/null; \
	$(call section,$(1),$(2)); } | sha256sum))

# Run the ECO on a routed database
# Each session loads one corner and one mode. The stage starts again from the router's own database, which ORFS
# keeps as 5_3_fillcell.odb, and leaves its result in 5_route.odb, where the final stage reads it.
# A second round takes back what the other corner's repairs broke and checks the result.
ECO_SESSIONS := slow/func slow/shift fast/func fast/shift
eco_run = cp $(2)/5_3_fillcell.odb $(2)/5_route.odb && rm -f $(2)/5_eco_swaps.tcl && \
	$(3) ECO_STEP=extract RUN_LOG_NAME_STEM=5_4_eco_extract run RUN_SCRIPT=$(CURDIR)/flow/$(4)/eco.tcl && \
	$(foreach round,1 2,$(foreach step,$(ECO_SESSIONS),$(3) ECO_STEP=$(step) \
		RUN_LOG_NAME_STEM=5_4_eco_$(round)_$(subst /,_,$(step)) run RUN_SCRIPT=$(CURDIR)/flow/$(4)/eco.tcl &&)) true

# Stage rules for a block
# The second argument names the folder of the block's scripts and its SDC, which the 128-path derivative shares
# with the standard partition.
define block_stages
$(1)_stamps := $(FLOW_BUILD)/$(1)/stamps
$(1)_results := $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
$(1)_rtl := $$(call design_files,$(1))

$(1)_synth_hash := $$(call stage_hash,$(1),Libraries,$$($(1)_rtl) $$(FLOW_DONT_USE),\
	$$($(1)_rtl) $(CURDIR)/constraints/$(2).sdc $(CURDIR)/flow/grade.tcl \
	$(CURDIR)/scripts/scan_swap.tcl)
$(1)_synth_hash := $$(call stage_hash,$(1),Synthesis,$$($(1)_synth_hash),)
$(1)_floorplan_hash := $$(call stage_hash,$(1),Floorplan,$$($(1)_synth_hash),\
	$$(wildcard $(CURDIR)/flow/$(2)/setup.tcl $(CURDIR)/flow/$(2)/floorplan.tcl $(CURDIR)/flow/$(2)/pdn.tcl \
	$(CURDIR)/flow/$(2)/spares.tcl) $(CURDIR)/flow/lib/floorplan.tcl $(CURDIR)/flow/lib/spares.tcl)
$(1)_place_hash := $$(call stage_hash,$(1),Placement,$$($(1)_floorplan_hash),\
	$$(wildcard $(CURDIR)/flow/$(2)/place.tcl) $(CURDIR)/flow/lib/port_buffers.tcl \
	$(CURDIR)/scripts/scan_stitch.tcl $(CURDIR)/scripts/scan_common.tcl $(CURDIR)/flow/lib/place_repair.tcl)

$$($(1)_stamps)/synth.$$($(1)_synth_hash):
	@echo "flow: synthesis of $(1)"
	@mkdir -p $$(@D) && rm -f $$(@D)/synth.*
	$$(call orfs,$(1)) do-yosys-canonicalize do-yosys do-1_synth
	cp $$($(1)_results)/1_2_yosys.v $(FLOW_BUILD)/$(1)/synth.v
	@touch $$@

$$($(1)_stamps)/floorplan.$$($(1)_floorplan_hash): $$($(1)_stamps)/synth.$$($(1)_synth_hash)
	@echo "flow: floorplan of $(1)"
	@rm -f $$(@D)/floorplan.*
	$$(call orfs,$(1)) do-floorplan
	@touch $$@

$$($(1)_stamps)/place.$$($(1)_place_hash): $$($(1)_stamps)/floorplan.$$($(1)_floorplan_hash)
	@echo "flow: placement of $(1)"
	@rm -f $$(@D)/place.*
	$$(call orfs,$(1)) do-place
	@touch $$@

$(1)_cts_hash := $$(call stage_hash,$(1),Clock,$$($(1)_place_hash),\
	$$(wildcard $(CURDIR)/flow/$(2)/clock.tcl) $(CURDIR)/flow/lib/post_cts.tcl)

$$($(1)_stamps)/cts.$$($(1)_cts_hash): $$($(1)_stamps)/place.$$($(1)_place_hash)
	@echo "flow: clock tree of $(1)"
	@rm -f $$(@D)/cts.*
	$$(call orfs,$(1)) do-cts
	@touch $$@

$(1)_route_hash := $$(call stage_hash,$(1),Routing,$$($(1)_cts_hash),)
$(1)_eco_hash := $$(call stage_hash,$(1),ECO,$$($(1)_route_hash),$(CURDIR)/flow/$(2)/eco.tcl $(CURDIR)/flow/lib/eco.tcl)
$(1)_final_hash := $$(call stage_hash,$(1),Finishing,$$($(1)_eco_hash),)

$$($(1)_stamps)/route.$$($(1)_route_hash): $$($(1)_stamps)/cts.$$($(1)_cts_hash)
	@echo "flow: routing of $(1)"
	@rm -f $$(@D)/route.*
	$$(call orfs,$(1),$(ROUTE_THREADS)) do-route
	@touch $$@

$$($(1)_stamps)/eco.$$($(1)_eco_hash): $$($(1)_stamps)/route.$$($(1)_route_hash)
	@echo "flow: ECO of $(1)"
	@rm -f $$(@D)/eco.*
	$$(call eco_run,$(1),$$($(1)_results),$$(call orfs,$(1)),$(2))
	@touch $$@

$$($(1)_stamps)/final.$$($(1)_final_hash): $$($(1)_stamps)/eco.$$($(1)_eco_hash)
	@echo "flow: final database and GDS of $(1)"
	@rm -f $$(@D)/final.*
	$$(call orfs,$(1),$(ROUTE_THREADS)) do-finish
	$$(call orfs,$(1),$(ROUTE_THREADS)) do-gds
	cp $$($(1)_results)/6_final.odb $(FLOW_BUILD)/$(1)/final.odb
	cp $$($(1)_results)/6_final.gds $(FLOW_BUILD)/$(1)/final.gds
	@touch $$@

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) eco-$(1) final-$(1) timing-$(1) early-$(1) check-$(1)
cts-$(1): $$($(1)_stamps)/cts.$$($(1)_cts_hash)
route-$(1): $$($(1)_stamps)/route.$$($(1)_route_hash)
eco-$(1): $$($(1)_stamps)/eco.$$($(1)_eco_hash)
final-$(1): $$($(1)_stamps)/final.$$($(1)_final_hash)
synth-$(1): $$($(1)_stamps)/synth.$$($(1)_synth_hash)
floorplan-$(1): $$($(1)_stamps)/floorplan.$$($(1)_floorplan_hash)
place-$(1): $$($(1)_stamps)/place.$$($(1)_place_hash)

$(1)_placed_views_hash := $$(call stage_hash,$(1),Placement,$$($(1)_place_hash) views,\
	$(CURDIR)/flow/lib/views.tcl $(CURDIR)/flow/lib/derated_checks.tcl $(CURDIR)/flow/grade.tcl)

$$($(1)_stamps)/views.$$($(1)_placed_views_hash): $$($(1)_stamps)/place.$$($(1)_place_hash)
	@echo "flow: views of $(1)"
	@rm -f $$(@D)/views.*
	for corner in slow fast typical; do \
		$$(call orfs,$(1)) VIEW_CORNER=$$$$corner VIEW_DIR=$(FLOW_BUILD)/$(1)/views \
			RUN_LOG_NAME_STEM=views_$$$$corner run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl || exit 1; \
	done
	@touch $$@

# Write the hand-off views of the final block over the placed ones
# Each corner's model and each mode's constraints come from a session of their own. The kit has one set of
# extraction rules, so the three corners' parasitics are one extraction under three names. The stamps hash the
# view scripts' contents, so that a fresh checkout, whose files all have new dates, keeps its views.
$(1)_views_dir := $(FLOW_BUILD)/$(1)/views
$(1)_routed_views_hash := $$(call stage_hash,$(1),Finishing,$$($(1)_final_hash) views,\
	$(CURDIR)/flow/lib/views.tcl $(CURDIR)/flow/lib/derated_checks.tcl $(CURDIR)/flow/grade.tcl)
$$($(1)_stamps)/routed_views.$$($(1)_routed_views_hash): $$($(1)_stamps)/final.$$($(1)_final_hash)
	@echo "flow: hand-off views of $(1)"
	@rm -f $$(@D)/routed_views.*
	for corner in slow fast typical; do \
		$$(call orfs,$(1)) VIEW_CORNER=$$$$corner VIEW_DIR=$$($(1)_views_dir) VIEW_STAGE=final \
			RUN_LOG_NAME_STEM=routed_views_$$$$corner run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl || exit 1; \
		cp $$($(1)_results)/6_final.spef $$($(1)_views_dir)/$(1)_$$$$corner.spef; \
	done
	for mode in func shift; do \
		$$(call orfs,$(1)) VIEW_CORNER=slow VIEW_MODE=$$$$mode VIEW_DIR=$$($(1)_views_dir) VIEW_STAGE=final \
			RUN_LOG_NAME_STEM=routed_views_$$$$mode run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl || exit 1; \
	done
	cp $(FLOW_BUILD)/$(1)/final.gds $$($(1)_views_dir)/$(1).gds
	cp $(CURDIR)/flow/grade.tcl $$($(1)_views_dir)/grade.tcl
	@touch $$@

.PHONY: views-$(1) routed-views-$(1)
views-$(1): $$($(1)_stamps)/views.$$($(1)_placed_views_hash)
routed-views-$(1): $$($(1)_stamps)/routed_views.$$($(1)_routed_views_hash)

# Report placed timing at the slow corner
timing-$(1): place-$(1)
	$$(call orfs,$(1)) FLOW_REPORT_DIR=$(FLOW_BUILD)/$(1)/reports \
		run RUN_SCRIPT=$(CURDIR)/flow/lib/placed_timing.tcl

# Run sign-off's early checks on the placed design
early-$(1): place-$(1)
	signoff run signoff/$(1).toml -j $(FLOW_THREADS) --early $$($(1)_results)/3_place.odb --out $(FLOW_BUILD)/$(1)/early

# Check the placed design against the floorplan and scan targets
check-$(1): place-$(1)
	CHECK_ODB=$$($(1)_results)/3_place.odb CHECK_SETUP=$(CURDIR)/flow/$(2)/setup.tcl \
	MAX_ROUTING_LAYER=$$(shell awk '$$$$2 == "MAX_ROUTING_LAYER" { print $$$$4 }' $(CURDIR)/flow/$(1)/config.mk) \
	openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) $(CURDIR)/scripts/check_floorplan.tcl
endef

$(eval $(call block_stages,oam_group,oam_group))
$(eval $(call block_stages,oam_group128,oam_group))
