# oam_egress flow targets

oam_egress_work := $(FLOW_BUILD)/oam_egress
oam_egress_stamps := $(oam_egress_work)/stamps
oam_egress_results := $(oam_egress_work)/results/asap7/oam_egress/base
oam_egress_dir := $(CURDIR)/flow/oam_egress
PARTITION_VIEWS ?= $(FLOW_BUILD)/oam_group/views
PARTITION_GDS ?= $(FLOW_BUILD)/oam_group/final.gds
oam_egress_views := $(PARTITION_VIEWS)/oam_group.lef $(PARTITION_VIEWS)/oam_group_slow.lib \
	$(PARTITION_VIEWS)/oam_group_fast.lib $(PARTITION_VIEWS)/oam_group_insertion_slow.tsv \
	$(PARTITION_VIEWS)/oam_group_insertion_fast.tsv

# Run ORFS on the top with the partition's views
oam_egress_orfs = $(call orfs,oam_egress) PARTITION_VIEWS=$(PARTITION_VIEWS) PARTITION_GDS=$(PARTITION_GDS)

# Hash each stage's inputs
# The partition's Liberty enters at synthesis, where the black box takes its pins, and its LEF at the floorplan.
oam_egress_synth_hash := $(call stage_hash,oam_egress,Libraries,$(RTL_FILES) $(FLOW_DONT_USE),\
	$(RTL_FILES) $(CURDIR)/constraints/oam_egress.sdc $(CURDIR)/flow/grade.tcl $(CURDIR)/flow/flow.mk \
	$(oam_egress_dir)/synth.tcl $(oam_egress_dir)/scan.tcl $(CURDIR)/scripts/scan_swap.tcl \
	$(wildcard $(PARTITION_VIEWS)/oam_group_*.lib))
oam_egress_synth_hash := $(call stage_hash,oam_egress,Synthesis,$(oam_egress_synth_hash),)
oam_egress_floorplan_hash := $(call stage_hash,oam_egress,Floorplan,$(oam_egress_synth_hash),\
	$(wildcard $(PARTITION_VIEWS)/oam_group.lef) $(oam_egress_dir)/setup.tcl $(oam_egress_dir)/floorplan.tcl \
	$(oam_egress_dir)/ports.tcl $(oam_egress_dir)/pdn.tcl)
oam_egress_place_hash := $(call stage_hash,oam_egress,Placement,$(oam_egress_floorplan_hash),\
	$(oam_egress_dir)/place.tcl $(oam_egress_dir)/spares.tcl $(CURDIR)/flow/lib/spares.tcl \
	$(oam_egress_dir)/place_repair.tcl $(oam_egress_dir)/scan_ports.tcl \
	$(CURDIR)/flow/lib/place_repair.tcl $(CURDIR)/scripts/top_scan_stitch.tcl $(CURDIR)/scripts/scan_common.tcl)

$(oam_egress_views):
	@echo "flow: $@ is missing; build the partition's views first" && false

$(oam_egress_stamps)/synth.$(oam_egress_synth_hash): | $(oam_egress_views)
	@echo "flow: synthesis of oam_egress"
	@mkdir -p $(@D) && rm -f $(@D)/synth.*
	$(oam_egress_orfs) do-yosys-canonicalize do-yosys do-1_synth
	cp $(oam_egress_results)/1_2_yosys.v $(oam_egress_work)/synth.v
	@touch $@

$(oam_egress_stamps)/floorplan.$(oam_egress_floorplan_hash): $(oam_egress_stamps)/synth.$(oam_egress_synth_hash)
	@echo "flow: floorplan of oam_egress"
	@rm -f $(@D)/floorplan.*
	$(oam_egress_orfs) do-floorplan
	@touch $@

$(oam_egress_stamps)/place.$(oam_egress_place_hash): $(oam_egress_stamps)/floorplan.$(oam_egress_floorplan_hash)
	@echo "flow: placement of oam_egress"
	@rm -f $(@D)/place.*
	$(oam_egress_orfs) do-place
	cp $(oam_egress_results)/3_place.odb $(oam_egress_work)/placed.odb
	@touch $@

.PHONY: synth-oam_egress floorplan-oam_egress place-oam_egress timing-oam_egress
synth-oam_egress: $(oam_egress_stamps)/synth.$(oam_egress_synth_hash)
floorplan-oam_egress: $(oam_egress_stamps)/floorplan.$(oam_egress_floorplan_hash)
place-oam_egress: $(oam_egress_stamps)/place.$(oam_egress_place_hash)

# Report placed timing at the slow corner in both modes
timing-oam_egress: place-oam_egress
	$(foreach mode,func shift,$(oam_egress_orfs) SIGNOFF_MODE=$(mode) FLOW_REPORT_DIR=$(oam_egress_work)/reports \
		RUN_LOG_NAME_STEM=3_timing_$(mode) run RUN_SCRIPT=$(oam_egress_dir)/timing.tcl &&) true

# Clock tree, routing, ECO and finishing
# Hold is repaired after the tree and after global routing in sessions of one corner each (hold.tcl). Global
# routing has a stamp of its own, so that its overflow and slack can be judged before detailed routing starts.
# Routing and finishing take the flow's routing thread count, which make's command line may lower.
oam_egress_route_threads := $(ROUTE_THREADS)
oam_egress_cts_hash := $(call stage_hash,oam_egress,Clock,$(oam_egress_place_hash),\
	$(oam_egress_dir)/clock.tcl $(oam_egress_dir)/post_cts.tcl $(oam_egress_dir)/scan_ports.tcl \
	$(oam_egress_dir)/clock_balance.tcl $(oam_egress_dir)/hold.tcl \
	$(wildcard $(PARTITION_VIEWS)/oam_group_insertion_*.tsv))
oam_egress_grt_hash := $(call stage_hash,oam_egress,Routing,$(oam_egress_cts_hash),\
	$(wildcard $(oam_egress_dir)/route.tcl))
oam_egress_route_hash := $(call stage_hash,oam_egress,Routing,$(oam_egress_grt_hash),)
oam_egress_eco_hash := $(call stage_hash,oam_egress,ECO,$(oam_egress_route_hash),\
	$(oam_egress_dir)/eco.tcl $(CURDIR)/flow/lib/eco.tcl)
oam_egress_final_hash := $(call stage_hash,oam_egress,Finishing,$(oam_egress_eco_hash),\
	$(wildcard $(oam_egress_dir)/final.tcl))
oam_egress_views_hash := $(call stage_hash,oam_egress,Views,$(oam_egress_final_hash),\
	$(oam_egress_dir)/views.tcl $(CURDIR)/flow/lib/derated_checks.tcl $(CURDIR)/flow/grade.tcl)

$(oam_egress_stamps)/cts.$(oam_egress_cts_hash): $(oam_egress_stamps)/place.$(oam_egress_place_hash)
	@echo "flow: clock tree of oam_egress"
	@rm -f $(@D)/cts.*
	$(oam_egress_orfs) do-4_1_cts
	$(foreach corner,fast slow,$(oam_egress_orfs) HOLD_STAGE=cts HOLD_CORNER=$(corner) \
		RUN_LOG_NAME_STEM=4_2_hold_$(corner) run RUN_SCRIPT=$(oam_egress_dir)/hold.tcl &&) true
	$(oam_egress_orfs) do-4_cts
	@touch $@

$(oam_egress_stamps)/grt.$(oam_egress_grt_hash): $(oam_egress_stamps)/cts.$(oam_egress_cts_hash)
	@echo "flow: global routing of oam_egress"
	@rm -f $(@D)/grt.*
	$(oam_egress_orfs) NUM_CORES=$(oam_egress_route_threads) do-5_1_grt
	$(foreach corner,fast slow,$(oam_egress_orfs) NUM_CORES=$(oam_egress_route_threads) HOLD_STAGE=grt \
		HOLD_CORNER=$(corner) RUN_LOG_NAME_STEM=5_1_hold_$(corner) run RUN_SCRIPT=$(oam_egress_dir)/hold.tcl &&) true
	@touch $@

$(oam_egress_stamps)/route.$(oam_egress_route_hash): $(oam_egress_stamps)/grt.$(oam_egress_grt_hash)
	@echo "flow: detailed routing of oam_egress"
	@rm -f $(@D)/route.*
	$(oam_egress_orfs) NUM_CORES=$(oam_egress_route_threads) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@touch $@

$(oam_egress_stamps)/eco.$(oam_egress_eco_hash): $(oam_egress_stamps)/route.$(oam_egress_route_hash)
	@echo "flow: ECO of oam_egress"
	@rm -f $(@D)/eco.*
	$(call eco_run,oam_egress,$(oam_egress_results),$(oam_egress_orfs))
	@touch $@

$(oam_egress_stamps)/final.$(oam_egress_final_hash): $(oam_egress_stamps)/eco.$(oam_egress_eco_hash)
	@echo "flow: final database and GDS of oam_egress"
	@rm -f $(@D)/final.*
	$(oam_egress_orfs) NUM_CORES=$(oam_egress_route_threads) do-finish
	$(oam_egress_orfs) NUM_CORES=$(oam_egress_route_threads) do-gds
	cp $(oam_egress_results)/6_final.odb $(oam_egress_work)/final.odb
	cp $(oam_egress_results)/6_final.gds $(oam_egress_work)/final.gds
	@touch $@

# Write the hand-off views
# Each corner's model and each mode's constraints come from a session of their own. The kit has one set of
# extraction rules, so the three corners' parasitics are one extraction under three names.
$(oam_egress_stamps)/views.$(oam_egress_views_hash): $(oam_egress_stamps)/final.$(oam_egress_final_hash)
	@echo "flow: hand-off views of oam_egress"
	@rm -f $(@D)/views.*
	for corner in slow fast typical; do \
		$(oam_egress_orfs) VIEW_CORNER=$$corner VIEW_DIR=$(oam_egress_work)/views \
			RUN_LOG_NAME_STEM=views_$$corner run RUN_SCRIPT=$(oam_egress_dir)/views.tcl || exit 1; \
		cp $(oam_egress_results)/6_final.spef $(oam_egress_work)/views/oam_egress_$$corner.spef; \
	done
	for mode in func shift; do \
		$(oam_egress_orfs) VIEW_CORNER=slow VIEW_MODE=$$mode VIEW_DIR=$(oam_egress_work)/views \
			RUN_LOG_NAME_STEM=views_$$mode run RUN_SCRIPT=$(oam_egress_dir)/views.tcl || exit 1; \
	done
	cp $(oam_egress_work)/final.gds $(oam_egress_work)/views/oam_egress.gds
	cp $(CURDIR)/flow/grade.tcl $(oam_egress_work)/views/grade.tcl
	@touch $@

.PHONY: cts-oam_egress grt-oam_egress route-oam_egress eco-oam_egress final-oam_egress views-oam_egress
cts-oam_egress: $(oam_egress_stamps)/cts.$(oam_egress_cts_hash)
grt-oam_egress: $(oam_egress_stamps)/grt.$(oam_egress_grt_hash)
route-oam_egress: $(oam_egress_stamps)/route.$(oam_egress_route_hash)
eco-oam_egress: $(oam_egress_stamps)/eco.$(oam_egress_eco_hash)
final-oam_egress: $(oam_egress_stamps)/final.$(oam_egress_final_hash)
views-oam_egress: $(oam_egress_stamps)/views.$(oam_egress_views_hash)

# Report the clock tree of a built stage at both corners
CLOCK_STAGE ?= final
.PHONY: clock-report-oam_egress
clock-report-oam_egress:
	for corner in slow fast; do \
		$(oam_egress_orfs) CLOCK_CORNER=$$corner CLOCK_STAGE=$(CLOCK_STAGE) \
			RUN_LOG_NAME_STEM=clock_$(CLOCK_STAGE)_$$corner run RUN_SCRIPT=$(oam_egress_dir)/clock_report.tcl || exit 1; \
	done

# Characterize repeated trunk lines at the slow corner with the grade
.PHONY: trunk-repeaters
trunk-repeaters:
	@mkdir -p $(FLOW_BUILD)/trunk_repeaters
	set -o pipefail; TRUNK_LIBRARY=$(FLOW_HOME)/platforms/asap7/lib/NLDM TRUNK_WORK=$(FLOW_BUILD)/trunk_repeaters \
		sta -no_init -exit $(CURDIR)/scripts/trunk_repeaters.tcl 2>&1 | tee $(FLOW_BUILD)/trunk_repeaters/trunk_repeaters.log
