# Top-level flow targets

# Stage rules for a top
# The first argument names the top and the second its partition level. Both tops run the scripts in
# flow/oam_egress with constraints/oam_egress.sdc, and each reads the views of its own partition, whose master its
# config.mk names.
top_dir := $(CURDIR)/flow/oam_egress

# Keep negative-edge flops off DFFLQx4
# The tops hold the only negative-edge flops, and DFFLQx4 has no scan twin. Without it the mapper takes DFFLQN,
# which the scan step swaps for SDFLx1.
TOP_DONT_USE := $(FLOW_DONT_USE) DFFLQx4_ASAP7_75t_*

define top_stages
$(1)_work := $(FLOW_BUILD)/$(1)
$(1)_stamps := $$($(1)_work)/stamps
$(1)_results := $$($(1)_work)/results/asap7/$(1)/base
$(1)_top_rtl := $$(or $$($(1)_rtl),$$(RTL_FILES))
$(1)_partition_views := $(FLOW_BUILD)/$(2)/views
$(1)_partition_gds := $(FLOW_BUILD)/$(2)/final.gds
$(1)_views := $$($(1)_partition_views)/$(2).lef $$($(1)_partition_views)/$(2)_slow.lib \
	$$($(1)_partition_views)/$(2)_fast.lib $$($(1)_partition_views)/$(2)_insertion_slow.tsv \
	$$($(1)_partition_views)/$(2)_insertion_fast.tsv

# Run ORFS on the top with the partition's views
$(1)_orfs = $$(call orfs,$(1)) PARTITION_VIEWS=$$($(1)_partition_views) PARTITION_GDS=$$($(1)_partition_gds) \
	DONT_USE_CELLS='$$(TOP_DONT_USE)'

# Hash each stage's inputs
# The partition's Liberty enters at synthesis, where the black box takes its pins, and its LEF at the floorplan.
$(1)_synth_hash := $$(call stage_hash,$(1),Libraries,$$($(1)_top_rtl) $$(TOP_DONT_USE),\
	$$($(1)_top_rtl) $(CURDIR)/constraints/oam_egress.sdc $(CURDIR)/flow/grade.tcl $(CURDIR)/flow/flow.mk \
	$(top_dir)/synth.tcl $(top_dir)/scan.tcl $(CURDIR)/scripts/scan_swap.tcl \
	$$(wildcard $$($(1)_partition_views)/$(2)_*.lib))
$(1)_synth_hash := $$(call stage_hash,$(1),Synthesis,$$($(1)_synth_hash),)
$(1)_floorplan_hash := $$(call stage_hash,$(1),Floorplan,$$($(1)_synth_hash),\
	$$(wildcard $$($(1)_partition_views)/$(2).lef) $(top_dir)/setup.tcl $(top_dir)/floorplan.tcl \
	$(top_dir)/ports.tcl $(top_dir)/pdn.tcl)
$(1)_place_hash := $$(call stage_hash,$(1),Placement,$$($(1)_floorplan_hash),\
	$(top_dir)/place.tcl $(top_dir)/spares.tcl $(CURDIR)/flow/lib/spares.tcl \
	$(top_dir)/place_repair.tcl $(top_dir)/scan_ports.tcl \
	$(CURDIR)/flow/lib/place_repair.tcl $(CURDIR)/scripts/top_scan_stitch.tcl $(CURDIR)/scripts/scan_common.tcl)

$$($(1)_views):
	@echo "flow: $$@ is missing; build the partition's views first" && false

$$($(1)_stamps)/synth.$$($(1)_synth_hash): | $$($(1)_views)
	@echo "flow: synthesis of $(1)"
	@mkdir -p $$(@D) && rm -f $$(@D)/synth.*
	$$($(1)_orfs) do-yosys-canonicalize do-yosys do-1_synth
	cp $$($(1)_results)/1_2_yosys.v $$($(1)_work)/synth.v
	@touch $$@

$$($(1)_stamps)/floorplan.$$($(1)_floorplan_hash): $$($(1)_stamps)/synth.$$($(1)_synth_hash)
	@echo "flow: floorplan of $(1)"
	@rm -f $$(@D)/floorplan.*
	$$($(1)_orfs) do-floorplan
	@touch $$@

$$($(1)_stamps)/place.$$($(1)_place_hash): $$($(1)_stamps)/floorplan.$$($(1)_floorplan_hash)
	@echo "flow: placement of $(1)"
	@rm -f $$(@D)/place.*
	$$($(1)_orfs) do-place
	cp $$($(1)_results)/3_place.odb $$($(1)_work)/placed.odb
	@touch $$@

.PHONY: synth-$(1) floorplan-$(1) place-$(1) timing-$(1)
synth-$(1): $$($(1)_stamps)/synth.$$($(1)_synth_hash)
floorplan-$(1): $$($(1)_stamps)/floorplan.$$($(1)_floorplan_hash)
place-$(1): $$($(1)_stamps)/place.$$($(1)_place_hash)

# Report placed timing at the slow corner in both modes
timing-$(1): place-$(1)
	$$(foreach mode,func shift,$$($(1)_orfs) SIGNOFF_MODE=$$(mode) FLOW_REPORT_DIR=$$($(1)_work)/reports \
		RUN_LOG_NAME_STEM=3_timing_$$(mode) run RUN_SCRIPT=$(top_dir)/timing.tcl &&) true

# Clock tree, routing, ECO and finishing
# Hold is repaired after the tree and after global routing in sessions of one corner each (hold.tcl). Global
# routing has a stamp of its own, so that its overflow and slack can be judged before detailed routing starts.
# Routing and finishing take the flow's routing thread count, which make's command line may lower.
$(1)_route_threads := $(ROUTE_THREADS)
$(1)_cts_hash := $$(call stage_hash,$(1),Clock,$$($(1)_place_hash),\
	$(top_dir)/clock.tcl $(top_dir)/post_cts.tcl $(top_dir)/scan_ports.tcl \
	$(top_dir)/clock_balance.tcl $(top_dir)/hold.tcl \
	$$(wildcard $$($(1)_partition_views)/$(2)_insertion_*.tsv))
$(1)_grt_hash := $$(call stage_hash,$(1),Routing,$$($(1)_cts_hash),\
	$$(wildcard $(top_dir)/route.tcl))
$(1)_route_hash := $$(call stage_hash,$(1),Routing,$$($(1)_grt_hash),)
$(1)_eco_hash := $$(call stage_hash,$(1),ECO,$$($(1)_route_hash),\
	$(top_dir)/eco.tcl $(CURDIR)/flow/lib/eco.tcl)
$(1)_final_hash := $$(call stage_hash,$(1),Finishing,$$($(1)_eco_hash),\
	$$(wildcard $(top_dir)/final.tcl))
$(1)_views_hash := $$(call stage_hash,$(1),Views,$$($(1)_final_hash),\
	$(top_dir)/views.tcl $(CURDIR)/flow/lib/derated_checks.tcl $(CURDIR)/flow/grade.tcl)

$$($(1)_stamps)/cts.$$($(1)_cts_hash): $$($(1)_stamps)/place.$$($(1)_place_hash)
	@echo "flow: clock tree of $(1)"
	@rm -f $$(@D)/cts.*
	$$($(1)_orfs) do-4_1_cts
	$$(foreach corner,fast slow,$$($(1)_orfs) HOLD_STAGE=cts HOLD_CORNER=$$(corner) \
		RUN_LOG_NAME_STEM=4_2_hold_$$(corner) run RUN_SCRIPT=$(top_dir)/hold.tcl &&) true
	$$($(1)_orfs) do-4_cts
	@touch $$@

$$($(1)_stamps)/grt.$$($(1)_grt_hash): $$($(1)_stamps)/cts.$$($(1)_cts_hash)
	@echo "flow: global routing of $(1)"
	@rm -f $$(@D)/grt.*
	$$($(1)_orfs) NUM_CORES=$$($(1)_route_threads) do-5_1_grt
	$$(foreach corner,fast slow,$$($(1)_orfs) NUM_CORES=$$($(1)_route_threads) HOLD_STAGE=grt \
		HOLD_CORNER=$$(corner) RUN_LOG_NAME_STEM=5_1_hold_$$(corner) run RUN_SCRIPT=$(top_dir)/hold.tcl &&) true
	@touch $$@

$$($(1)_stamps)/route.$$($(1)_route_hash): $$($(1)_stamps)/grt.$$($(1)_grt_hash)
	@echo "flow: detailed routing of $(1)"
	@rm -f $$(@D)/route.*
	$$($(1)_orfs) NUM_CORES=$$($(1)_route_threads) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@touch $$@

$$($(1)_stamps)/eco.$$($(1)_eco_hash): $$($(1)_stamps)/route.$$($(1)_route_hash)
	@echo "flow: ECO of $(1)"
	@rm -f $$(@D)/eco.*
	$$(call eco_run,$(1),$$($(1)_results),$$($(1)_orfs),oam_egress)
	@touch $$@

$$($(1)_stamps)/final.$$($(1)_final_hash): $$($(1)_stamps)/eco.$$($(1)_eco_hash)
	@echo "flow: final database and GDS of $(1)"
	@rm -f $$(@D)/final.*
	$$($(1)_orfs) NUM_CORES=$$($(1)_route_threads) do-finish
	$$($(1)_orfs) NUM_CORES=$$($(1)_route_threads) do-gds
	cp $$($(1)_results)/6_final.odb $$($(1)_work)/final.odb
	cp $$($(1)_results)/6_final.gds $$($(1)_work)/final.gds
	@touch $$@

# Write the hand-off views
# Each corner's model and each mode's constraints come from a session of their own. The kit has one set of
# extraction rules, so the three corners' parasitics are one extraction under three names.
$$($(1)_stamps)/views.$$($(1)_views_hash): $$($(1)_stamps)/final.$$($(1)_final_hash)
	@echo "flow: hand-off views of $(1)"
	@rm -f $$(@D)/views.*
	for corner in slow fast typical; do \
		$$($(1)_orfs) VIEW_CORNER=$$$$corner VIEW_DIR=$$($(1)_work)/views \
			RUN_LOG_NAME_STEM=views_$$$$corner run RUN_SCRIPT=$(top_dir)/views.tcl || exit 1; \
		cp $$($(1)_results)/6_final.spef $$($(1)_work)/views/$(1)_$$$$corner.spef; \
	done
	for mode in func shift; do \
		$$($(1)_orfs) VIEW_CORNER=slow VIEW_MODE=$$$$mode VIEW_DIR=$$($(1)_work)/views \
			RUN_LOG_NAME_STEM=views_$$$$mode run RUN_SCRIPT=$(top_dir)/views.tcl || exit 1; \
	done
	cp $$($(1)_work)/final.gds $$($(1)_work)/views/$(1).gds
	cp $(CURDIR)/flow/grade.tcl $$($(1)_work)/views/grade.tcl
	@touch $$@

.PHONY: cts-$(1) grt-$(1) route-$(1) eco-$(1) final-$(1) views-$(1)
cts-$(1): $$($(1)_stamps)/cts.$$($(1)_cts_hash)
grt-$(1): $$($(1)_stamps)/grt.$$($(1)_grt_hash)
route-$(1): $$($(1)_stamps)/route.$$($(1)_route_hash)
eco-$(1): $$($(1)_stamps)/eco.$$($(1)_eco_hash)
final-$(1): $$($(1)_stamps)/final.$$($(1)_final_hash)
views-$(1): $$($(1)_stamps)/views.$$($(1)_views_hash)

# Report the clock tree of a built stage at both corners
.PHONY: clock-report-$(1)
clock-report-$(1):
	for corner in slow fast; do \
		$$($(1)_orfs) CLOCK_CORNER=$$$$corner CLOCK_STAGE=$$(CLOCK_STAGE) \
			RUN_LOG_NAME_STEM=clock_$$(CLOCK_STAGE)_$$$$corner run RUN_SCRIPT=$(top_dir)/clock_report.tcl || exit 1; \
	done
endef

CLOCK_STAGE ?= final
oam_egress128_rtl := $(call design_files,oam_egress128)
$(eval $(call top_stages,oam_egress,oam_group))
$(eval $(call top_stages,oam_egress128,oam_group128))

# Characterize repeated trunk lines at the slow corner with the grade
.PHONY: trunk-repeaters
trunk-repeaters:
	@mkdir -p $(FLOW_BUILD)/trunk_repeaters
	set -o pipefail; TRUNK_LIBRARY=$(FLOW_HOME)/platforms/asap7/lib/NLDM TRUNK_WORK=$(FLOW_BUILD)/trunk_repeaters \
		sta -no_init -exit $(CURDIR)/scripts/trunk_repeaters.tcl 2>&1 | tee $(FLOW_BUILD)/trunk_repeaters/trunk_repeaters.log