# Loss-of-OAM switch ECO targets
# The ECO starts from release 2.0's final databases, which the base stages rebuild unchanged. The partition takes
# a metal-only ECO on its spare cells in a flow variant of its own. The top keeps its database and is streamed
# again with the changed partition's GDS.

ECO_SRC ?= $(FLOW_BUILD)/eco/src
eco_group_work := $(FLOW_BUILD)/oam_group
eco_group_results := $(eco_group_work)/results/asap7/oam_group/eco
eco_group_logs := $(eco_group_work)/logs/asap7/oam_group/eco
eco_group_views := $(eco_group_work)/eco_views
eco_group_synth_work := $(FLOW_BUILD)/oam_group_eco
eco_top_results := $(oam_egress_work)/results/asap7/oam_egress/eco
eco_top_views := $(oam_egress_work)/eco_views

# Synthesize the patched RTL
# This netlist is what the ECO's equivalence check compares the changed layout with.
eco_group_rtl = $(patsubst $(CURDIR)/%,$(ECO_SRC)/%,$(oam_group_rtl))
eco_synth_hash := $(call stage_hash,oam_group,Libraries,patched $(oam_group_rtl) $(FLOW_DONT_USE),\
	$(wildcard $(CURDIR)/eco/*.patch) $(oam_group_rtl) $(CURDIR)/constraints/oam_group.sdc \
	$(CURDIR)/flow/grade.tcl $(CURDIR)/scripts/scan_swap.tcl)
eco_synth_hash := $(call stage_hash,oam_group,Synthesis,$(eco_synth_hash),)

$(oam_group_stamps)/eco_synth.$(eco_synth_hash):
	@echo "flow: synthesis of the patched oam_group"
	@mkdir -p $(@D) && rm -f $(@D)/eco_synth.*
	$(MAKE) --no-print-directory eco-source
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
		DESIGN_CONFIG=$(CURDIR)/flow/oam_group/config.mk WORK_HOME=$(eco_group_synth_work) \
		PROJECT_DIR=$(CURDIR) RTL_FILES='$(eco_group_rtl)' NUM_CORES=$(FLOW_THREADS) \
		DONT_USE_CELLS='$(FLOW_DONT_USE)' SKIP_REPORT_METRICS=1 do-yosys-canonicalize do-yosys do-1_synth
	cp $(eco_group_synth_work)/results/asap7/oam_group/base/1_2_yosys.v $(eco_group_synth_work)/synth.v
	@touch $@

# Apply the ECO to the partition's final database
# looam_eco.tcl connects the spare cells and routes the changed nets alone. Each attempt is a session of its own
# from the start database: a session that the route procedures stop names the nets to free in the next one. The
# finishing stage then writes the final database, parasitics and GDS of the variant.
eco_group_hash := $(call stage_hash,oam_group,ECO,$(oam_group_final_hash) looam,\
	$(CURDIR)/flow/oam_group/looam_eco.tcl $(CURDIR)/flow/lib/eco_change.tcl)
eco_group_orfs = $(call orfs,oam_group,$(1)) FLOW_VARIANT=eco
eco_group_used_spares := $(eco_group_results)/looam_spares.txt

$(oam_group_stamps)/looam_eco.$(eco_group_hash): $(oam_group_stamps)/final.$(oam_group_final_hash)
	@echo "flow: loss-of-OAM switch ECO of oam_group"
	@rm -f $(@D)/looam_eco.*
	rm -rf $(eco_group_results) $(eco_group_logs) && mkdir -p $(eco_group_results)
	cp $(oam_group_results)/6_final.odb $(eco_group_results)/6_eco_start.odb
	cp $(oam_group_results)/6_final.sdc $(eco_group_results)/6_eco_start.sdc
	cp $(oam_group_results)/6_final.sdc $(eco_group_results)/5_route.sdc
	for attempt in 1 2 3 4; do \
		if $(call eco_group_orfs,$(FLOW_THREADS)) ECO_ATTEMPT=$$attempt RUN_LOG_NAME_STEM=6_looam_eco_$$attempt \
				run RUN_SCRIPT=$(CURDIR)/flow/oam_group/looam_eco.tcl; then \
			echo "flow: ECO routed in session $$attempt"; break; \
		fi; \
		grep -q "eco_change: DRT-1231\|eco_change: .* go into" $(eco_group_logs)/6_looam_eco_$$attempt.log || exit 1; \
		[ $$attempt -lt 4 ] || exit 1; \
	done
	$(call eco_group_orfs,$(ROUTE_THREADS)) do-finish
	$(call eco_group_orfs,$(ROUTE_THREADS)) do-gds
	cp $(eco_group_results)/6_final.odb $(eco_group_work)/eco_final.odb
	cp $(eco_group_results)/6_final.gds $(eco_group_work)/eco_final.gds
	@touch $@

# Write the changed partition's hand-off views
$(oam_group_stamps)/eco_views.$(eco_group_hash): $(oam_group_stamps)/looam_eco.$(eco_group_hash) \
		$(CURDIR)/flow/lib/views.tcl $(CURDIR)/flow/lib/derated_checks.tcl
	@echo "flow: hand-off views of the changed oam_group"
	@rm -f $(@D)/eco_views.*
	for corner in slow fast typical; do \
		$(call eco_group_orfs) VIEW_CORNER=$$corner VIEW_DIR=$(eco_group_views) VIEW_STAGE=final \
			RUN_LOG_NAME_STEM=routed_views_$$corner run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl || exit 1; \
		cp $(eco_group_results)/6_final.spef $(eco_group_views)/oam_group_$$corner.spef; \
	done
	for mode in func shift; do \
		$(call eco_group_orfs) VIEW_CORNER=slow VIEW_MODE=$$mode VIEW_DIR=$(eco_group_views) VIEW_STAGE=final \
			RUN_LOG_NAME_STEM=routed_views_$$mode run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl || exit 1; \
	done
	cp $(eco_group_work)/eco_final.gds $(eco_group_views)/oam_group.gds
	cp $(CURDIR)/flow/grade.tcl $(eco_group_views)/grade.tcl
	@touch $@

# Stream the top again with the changed partition
# The top's database, netlist and parasitics are release 2.0's. Only the merged GDS takes the new partition layout.
eco_top_hash := $(call stage_hash,oam_egress,Finishing,$(oam_egress_final_hash) $(eco_group_hash),)

$(oam_egress_stamps)/eco_gds.$(eco_top_hash): $(oam_egress_stamps)/final.$(oam_egress_final_hash) \
		$(oam_group_stamps)/looam_eco.$(eco_group_hash)
	@echo "flow: GDS of oam_egress with the changed oam_group"
	@rm -f $(@D)/eco_gds.*
	rm -rf $(eco_top_results) && mkdir -p $(eco_top_results) $(oam_egress_work)/logs/asap7/oam_egress/eco
	cp $(foreach suffix,odb def v sdc spef,$(oam_egress_results)/6_final.$(suffix)) $(eco_top_results)/
	$(eco_top_orfs) NUM_CORES=$(ROUTE_THREADS) do-gds
	cp $(eco_top_results)/6_final.odb $(oam_egress_work)/eco_final.odb
	cp $(eco_top_results)/6_final.gds $(oam_egress_work)/eco_final.gds
	@touch $@

# Write the top's views again on the changed partition
# The streams pass through the partition, so the top's timing model is written again from release 2.0's
# database with the changed partition's Liberty. Each corner's model and each mode's constraints come from a
# session of their own, as in the base views stage.
eco_top_orfs = $(call orfs,oam_egress) PARTITION_VIEWS=$(eco_group_views) \
	PARTITION_GDS=$(eco_group_work)/eco_final.gds FLOW_VARIANT=eco

$(oam_egress_stamps)/eco_views.$(eco_top_hash): $(oam_egress_stamps)/eco_gds.$(eco_top_hash) \
		$(oam_group_stamps)/eco_views.$(eco_group_hash) $(CURDIR)/flow/lib/derated_checks.tcl
	@echo "flow: hand-off views of oam_egress with the changed oam_group"
	@rm -f $(@D)/eco_views.*
	rm -rf $(eco_top_views) && mkdir -p $(eco_top_views)
	for corner in slow fast typical; do \
		$(eco_top_orfs) VIEW_CORNER=$$corner VIEW_DIR=$(eco_top_views) \
			RUN_LOG_NAME_STEM=views_$$corner run RUN_SCRIPT=$(oam_egress_dir)/views.tcl || exit 1; \
		cp $(eco_top_results)/6_final.spef $(eco_top_views)/oam_egress_$$corner.spef; \
	done
	for mode in func shift; do \
		$(eco_top_orfs) VIEW_CORNER=slow VIEW_MODE=$$mode VIEW_DIR=$(eco_top_views) \
			RUN_LOG_NAME_STEM=views_$$mode run RUN_SCRIPT=$(oam_egress_dir)/views.tcl || exit 1; \
	done
	cp $(oam_egress_work)/eco_final.gds $(eco_top_views)/oam_egress.gds
	cp $(CURDIR)/flow/grade.tcl $(eco_top_views)/grade.tcl
	@touch $@

.PHONY: eco-synth-oam_group eco-oam_group eco-views-oam_group eco-gds-oam_egress eco-views-oam_egress
eco-synth-oam_group: $(oam_group_stamps)/eco_synth.$(eco_synth_hash)
eco-oam_group: $(oam_group_stamps)/looam_eco.$(eco_group_hash)
eco-views-oam_group: $(oam_group_stamps)/eco_views.$(eco_group_hash)
eco-gds-oam_egress: $(oam_egress_stamps)/eco_gds.$(eco_top_hash)
eco-views-oam_egress: $(oam_egress_stamps)/eco_views.$(eco_top_hash)

# Sign off the changed design
# Each level's checks and scan simulation run on the changed databases, in folders of their own.
eco_group_checks = CHECK_GROUP_RESULTS=$(eco_group_results) CHECK_GROUP_ODB=$(eco_group_work)/eco_final.odb \
	CHECK_GROUP_FLOORPLAN_ODB=$(oam_group_results)/2_floorplan.odb CHECK_GROUP_OUT=$(eco_group_work)/eco_checks
eco_top_checks = $(eco_group_checks) CHECK_TOP_ODB=$(oam_egress_work)/eco_final.odb \
	CHECK_TOP_OUT=$(oam_egress_work)/eco_checks VIEWS_MODEL=$(eco_group_views) \
	LEF_GROUP=$(eco_group_views)/oam_group.lef LEF_TOP=$(eco_top_views)/oam_egress.lef

.PHONY: signoff-eco-oam_group signoff-eco-oam_egress checks-eco-oam_group checks-eco-oam_egress \
	scan-eco-oam_group scan-eco-oam_egress check-spares-eco-oam_group check-spares-eco-oam_egress
signoff-eco-oam_group: eco-views-oam_group eco-synth-oam_group
	$(SIGNOFF) run signoff/oam_group_eco.toml -j $(SIGNOFF_THREADS) --out build/signoff/oam_group_eco

# The top's release 2.0 build reads the partition's release 2.0 views, and its stage stamps hash them when make
# starts, so a make of its own builds the partition's views before the make that builds the top. The
# partition's ECO steps build only the changed partition's views.
.PHONY: eco-top-inputs
eco-top-inputs:
	$(MAKE) --no-print-directory routed-views-oam_group eco-views-oam_group eco-synth-oam_group
	$(MAKE) --no-print-directory eco-views-oam_egress final-oam_egress

signoff-eco-oam_egress: eco-top-inputs
	$(SIGNOFF) run signoff/oam_egress_eco.toml -j $(SIGNOFF_THREADS) --out build/signoff/oam_egress_eco

checks-eco-oam_group: eco-views-oam_group
	$(MAKE) --no-print-directory -k checks-oam_group $(eco_group_checks)

# Check the spares of the changed partition, with the spares that the ECO used
# The hand-off list of the changed partition goes with its views.
check-spares-eco-oam_group: eco-views-oam_group
	$(MAKE) --no-print-directory check-spares-final-oam_group $(eco_group_checks) \
		SPARES_USED_GROUP=$(eco_group_used_spares) SPARES_GROUP_LIST=$(eco_group_views)/oam_group_spares.csv

check-spares-eco-oam_egress: eco-top-inputs
	$(MAKE) --no-print-directory check-spares-final-oam_egress $(eco_top_checks) \
		SPARES_TOP_LIST=$(eco_top_views)/oam_egress_spares.csv

checks-eco-oam_egress: eco-top-inputs
	$(MAKE) --no-print-directory -k checks-oam_egress $(eco_top_checks)

scan-eco-oam_group: eco-oam_group
	$(MAKE) --no-print-directory scan-oam_group SCAN_GROUP_NETLIST=$(eco_group_results)/6_final.v \
		SCAN_GROUP_OUT=$(eco_group_work)/eco_scan

scan-eco-oam_egress: eco-top-inputs
	$(MAKE) --no-print-directory scan-oam_egress SCAN_GROUP_NETLIST=$(eco_group_results)/6_final.v \
		SCAN_TOP_OUT=$(oam_egress_work)/eco_scan
