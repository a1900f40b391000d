# Project sign-off checks

CHECK_SCRIPTS := $(CURDIR)/scripts/signoff
CHECK_LIBRARY ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_SRAM_LIB ?= $(CHECK_LIBRARY)/fakeregfile_128x64.lib
CHECK_THREADS ?= 2
CHECK_TIMEOUT ?= 3600
CHECK_CORNERS ?= slow typical fast
CHECK_MODES ?= func shift

# Inputs of the partition
CHECK_GROUP_RESULTS ?= $(FLOW_BUILD)/oam_group/results/asap7/oam_group/base
CHECK_GROUP_NETLIST ?= $(CHECK_GROUP_RESULTS)/6_final.v
CHECK_GROUP_SPEF ?= $(CHECK_GROUP_RESULTS)/6_final.spef
CHECK_GROUP_ODB ?= $(FLOW_BUILD)/oam_group/final.odb
CHECK_GROUP_FLOORPLAN_ODB ?= $(CHECK_GROUP_RESULTS)/2_floorplan.odb
CHECK_GROUP_OUT ?= $(FLOW_BUILD)/oam_group/checks

# Inputs of the top
CHECK_TOP_RESULTS ?= $(FLOW_BUILD)/oam_egress/results/asap7/oam_egress/base
CHECK_TOP_NETLIST ?= $(CHECK_TOP_RESULTS)/6_final.v
CHECK_TOP_SPEF ?= $(CHECK_TOP_RESULTS)/6_final.spef
CHECK_TOP_ODB ?= $(FLOW_BUILD)/oam_egress/final.odb
CHECK_TOP_FLOORPLAN_ODB ?= $(CHECK_TOP_RESULTS)/2_floorplan.odb
CHECK_TOP_OUT ?= $(FLOW_BUILD)/oam_egress/checks

# Libraries for the latency count, which needs only pin directions and clock pins
CHECK_TYPICAL_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(CHECK_LIBRARY)/asap7sc7p5t_,\
	AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
	SEQ_$(vt)_TT_nldm_220123.lib SIMPLE_$(vt)_TT_nldm_211120.lib.gz)) $(CHECK_SRAM_LIB)

.PHONY: checks-oam_group checks-oam_egress
checks-oam_group: clock-slew-oam_group clock-insertion-oam_group layout-oam_group latency-oam_group
checks-oam_egress: flat-timing-oam_egress clock-slew-oam_egress clock-insertion-oam_egress layout-oam_egress \
	latency-oam_egress check-views check-lef

# Name each level's session inputs
oam_group_out = $(CHECK_GROUP_OUT)
oam_group_netlists = $(CHECK_GROUP_NETLIST)
oam_group_spef = $(CHECK_GROUP_SPEF)
oam_group_block =
oam_group_block_spef =
oam_egress_out = $(CHECK_TOP_OUT)
oam_egress_netlists = $(CHECK_TOP_NETLIST) $(CHECK_GROUP_NETLIST)
oam_egress_spef = $(CHECK_TOP_SPEF)
oam_egress_block = oam_group
oam_egress_block_spef = $(CHECK_GROUP_SPEF)

# Run one timing session of a level for a mode and a corner
# A missing input is left out of the prerequisites, so that the session itself stops on it and names it. A session
# that fails leaves no figures file and does not stop make, so that every judge still runs and prints its FAIL
# line. A flat session of the top holds about 6 GB, so run several at once only where memory allows.
define check_session
$($(1)_out)/sessions/figures_$(2)_$(3).tsv: $(wildcard $($(1)_netlists) $($(1)_spef) $($(1)_block_spef)) \
		$(CHECK_SCRIPTS)/flat_session.tcl $(CHECK_SCRIPTS)/libraries.tcl constraints/$(1).sdc flow/grade.tcl
	@mkdir -p $$(@D)
	@echo "checks: $(1) timing session, mode $(2), $(3) corner"
	CHECK_CORNER=$(3) CHECK_MODE=$(2) CHECK_TOP=$(1) CHECK_BLOCK=$($(1)_block) CHECK_OUT=$$(@D) \
	CHECK_PROJECT=$(CURDIR) CHECK_NETLISTS='$($(1)_netlists)' CHECK_SPEF=$($(1)_spef) \
	CHECK_BLOCK_SPEF=$($(1)_block_spef) CHECK_SDC=constraints/$(1).sdc CHECK_LIBRARY=$(CHECK_LIBRARY) \
	CHECK_SRAM_LIB=$(CHECK_SRAM_LIB) timeout $(CHECK_TIMEOUT) sta -no_init -threads $(CHECK_THREADS) \
		-exit $(CHECK_SCRIPTS)/flat_session.tcl > $$(@D)/session_$(2)_$(3).log 2>&1 \
		|| { tail -5 $$(@D)/session_$(2)_$(3).log; rm -f $$@; echo "checks: $(1) $(2) $(3) session failed"; }
endef
$(foreach level,oam_group oam_egress,$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
	$(eval $(call check_session,$(level),$(mode),$(corner))))))
group_sessions := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
	$(CHECK_GROUP_OUT)/sessions/figures_$(mode)_$(corner).tsv))
top_sessions := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
	$(CHECK_TOP_OUT)/sessions/figures_$(mode)_$(corner).tsv))

# Judge the sessions
# Each judge prints its table and closing line into the level's checks folder and fails on FAIL.
judge = set -o pipefail; timeout $(CHECK_TIMEOUT) python3 -B $(CHECK_SCRIPTS)/$(1) 2>&1 | tee $(2)

.PHONY: flat-timing-oam_egress clock-slew-oam_egress clock-slew-oam_group clock-insertion-oam_egress \
	clock-insertion-oam_group
flat-timing-oam_egress: $(top_sessions)
	$(call judge,flat_timing.py --sessions $(CHECK_TOP_OUT)/sessions --modes $(CHECK_MODES) \
		--corners $(CHECK_CORNERS),$(CHECK_TOP_OUT)/flat_timing.log)

clock-slew-oam_egress: $(top_sessions)
	$(call judge,clock_slew.py --sessions $(CHECK_TOP_OUT)/sessions --modes $(CHECK_MODES) \
		--corners $(CHECK_CORNERS),$(CHECK_TOP_OUT)/clock_slew.log)

clock-slew-oam_group: $(group_sessions)
	$(call judge,clock_slew.py --sessions $(CHECK_GROUP_OUT)/sessions --modes $(CHECK_MODES) \
		--corners $(CHECK_CORNERS),$(CHECK_GROUP_OUT)/clock_slew.log)

# Insertion is judged in func, where every clock gate passes the clock to the timer, against the limits less the
# plan's 30 ps margin. Block-wide skew counts every register on the core and AXI clocks, and the divider flop, which
# starts the AXI clock, is judged on its own. Each copy's split at its pin is reported, and its edge there may be
# no slower than the one the partition was timed alone with.
CHECK_DIVIDER ?= u_clock_divider.divider*/CLK
CHECK_MARGIN ?= 30
clock-insertion-oam_egress: $(top_sessions) $(group_sessions)
	$(call judge,clock_insertion.py --sessions $(CHECK_TOP_OUT)/sessions --mode func \
		--corners $(CHECK_CORNERS) --divider '$(CHECK_DIVIDER)' --margin $(CHECK_MARGIN) \
		--partition-sessions $(CHECK_GROUP_OUT)/sessions,$(CHECK_TOP_OUT)/clock_insertion.log)

# Alone, the partition is held to its tree budget of 190 ps at the slow corner, counted from its clock pin. Its
# constraints drive the pin with a BUFx2 that stands for the top's tap driver, whose delay the trunk's budget
# already holds, so each arrival is taken less the clock's own arrival at the pin; the BUFx2's edge stays in.
clock-insertion-oam_group: $(group_sessions)
	$(call judge,clock_insertion.py --sessions $(CHECK_GROUP_OUT)/sessions --mode func --corners $(CHECK_CORNERS) \
		--insertion 190 --insertion-corner slow --from-pin,$(CHECK_GROUP_OUT)/clock_insertion.log)

# Compare the top on the partition's model with flat timing
# Each corner has a model session, which times the top on the partition's Liberty, and a flat one on both
# netlists with the partition's parasitics under every copy. The flat session takes the model session's port
# reference registers. A stream slack under the judged slack, a worst control path or a clock arrival that
# differs by more than its tolerance fails. Flat timing leaves the top's wire off the nets that the partition
# drives (0.4 fF for 5.9 fF on a register response bit), so partition outputs and control paths get 20 ps.
VIEWS_TOLERANCE ?= 5
VIEWS_OUTPUT_TOLERANCE ?= 20
VIEWS_JUDGED ?= 150
VIEWS_MODEL ?= $(FLOW_BUILD)/oam_group/views
VIEWS_OUT ?= $(CHECK_TOP_OUT)/views
views_inputs = CHECK_CORNER=$(2) CHECK_MODE=func CHECK_VIEWS_ROLE=$(1) CHECK_BLOCK=oam_group CHECK_TOP=oam_egress \
	CHECK_PROJECT=$(CURDIR) CHECK_OUT=$(VIEWS_OUT) CHECK_LIBRARY=$(CHECK_LIBRARY) CHECK_SRAM_LIB=$(CHECK_SRAM_LIB) \
	CHECK_SDC=constraints/oam_egress.sdc CHECK_SPEF=$(CHECK_TOP_SPEF) CHECK_BLOCK_SPEF=$(CHECK_GROUP_SPEF) \
	CHECK_BLOCK_LIB=$(VIEWS_MODEL)/oam_group_$(2).lib \
	CHECK_NETLISTS='$(CHECK_TOP_NETLIST)$(if $(filter flat,$(1)), $(CHECK_GROUP_NETLIST))'

define views_session
$(VIEWS_OUT)/edge_$(1)_func_$(2).tsv: $(CURDIR)/scripts/check_views.tcl $(if $(filter flat,$(1)),\
		$(VIEWS_OUT)/edge_model_func_$(2).tsv,$(wildcard $(VIEWS_MODEL)/oam_group_$(2).lib))
	@mkdir -p $$(@D)
	@echo "checks: $(1) edge session, $(2) corner"
	set -o pipefail; $(call views_inputs,$(1),$(2)) timeout $(CHECK_TIMEOUT) sta -no_init -threads $(CHECK_THREADS) \
		-exit $(CURDIR)/scripts/check_views.tcl 2>&1 | grep -v 1212 > $$(@D)/session_$(1)_$(2).log \
		|| { tail -5 $$(@D)/session_$(1)_$(2).log; rm -f $$@; echo "checks: $(1) $(2) edge session failed"; }
endef
$(foreach role,model flat,$(foreach corner,$(CHECK_CORNERS),$(eval $(call views_session,$(role),$(corner)))))

.PHONY: check-views
check-views: $(foreach role,model flat,$(foreach corner,$(CHECK_CORNERS),$(VIEWS_OUT)/edge_$(role)_func_$(corner).tsv))
	set -o pipefail; tclsh $(CURDIR)/scripts/compare_views.tcl $(VIEWS_OUT) func $(VIEWS_TOLERANCE) \
		$(VIEWS_OUTPUT_TOLERANCE) $(VIEWS_JUDGED) $(CHECK_CORNERS) | tee $(VIEWS_OUT)/compare.log

# Check the abstracts of both levels
LEF_GROUP ?= $(FLOW_BUILD)/oam_group/views/oam_group.lef
LEF_TOP ?= $(FLOW_BUILD)/oam_egress/views/oam_egress.lef
.PHONY: check-lef
check-lef:
	tclsh $(CURDIR)/scripts/check_lef.tcl $(LEF_GROUP) partition
	tclsh $(CURDIR)/scripts/check_lef.tcl $(LEF_TOP) top

# Report the layout figures
# The top's SLVT share counts every partition copy from the partition's own figures.
.PHONY: layout-oam_group layout-oam_egress
layout-oam_group:
	@mkdir -p $(CHECK_GROUP_OUT)/layout
	set -o pipefail; CHECK_LEVEL=partition CHECK_OUT=$(CHECK_GROUP_OUT)/layout CHECK_PROJECT=$(CURDIR) \
	CHECK_ODB=$(CHECK_GROUP_ODB) CHECK_FLOORPLAN_ODB=$(CHECK_GROUP_FLOORPLAN_ODB) CHECK_LIBRARY=$(CHECK_LIBRARY) \
	CHECK_SRAM_LIB=$(CHECK_SRAM_LIB) timeout $(CHECK_TIMEOUT) openroad -exit -no_init -no_splash \
		-threads $(CHECK_THREADS) $(CHECK_SCRIPTS)/layout_figures.tcl 2>&1 | grep -v STA-1212 \
		| tee $(CHECK_GROUP_OUT)/layout_figures.log

layout-oam_egress:
	@mkdir -p $(CHECK_TOP_OUT)/layout
	set -o pipefail; CHECK_LEVEL=top CHECK_OUT=$(CHECK_TOP_OUT)/layout CHECK_PROJECT=$(CURDIR) \
	CHECK_ODB=$(CHECK_TOP_ODB) CHECK_FLOORPLAN_ODB=$(CHECK_TOP_FLOORPLAN_ODB) CHECK_LIBRARY=$(CHECK_LIBRARY) \
	CHECK_SRAM_LIB=$(CHECK_SRAM_LIB) CHECK_PARTITION_FIGURES=$(CHECK_GROUP_OUT)/layout/layout_figures.tsv \
	timeout $(CHECK_TIMEOUT) openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) \
		$(CHECK_SCRIPTS)/layout_figures.tcl 2>&1 | grep -v STA-1212 | tee $(CHECK_TOP_OUT)/layout_figures.log

# Count the registers from the ingress to the egress pins
.PHONY: latency-oam_group latency-oam_egress
latency-oam_group:
	@mkdir -p $(CHECK_GROUP_OUT)
	$(call judge,latency.py --top oam_group --netlists $(CHECK_GROUP_NETLIST) --liberty $(CHECK_TYPICAL_LIBS) \
		--out $(CHECK_GROUP_OUT)/latency,$(CHECK_GROUP_OUT)/latency.log)

latency-oam_egress:
	@mkdir -p $(CHECK_TOP_OUT)
	$(call judge,latency.py --top oam_egress --netlists $(CHECK_TOP_NETLIST) $(CHECK_GROUP_NETLIST) \
		--liberty $(CHECK_TYPICAL_LIBS) --out $(CHECK_TOP_OUT)/latency,$(CHECK_TOP_OUT)/latency.log)

# Check the spare cells
# The placed checks run in CI and leave their lists in the checks folders. The final checks write the lists that
# go out with the hand-off views. The top's groups are named by their units, the AXI slave's group being 8.
# A metal-only ECO sets SPARES_USED_GROUP or SPARES_USED_TOP to its list of used spares, which only the final
# checks take, because the placed database never holds a used spare. It points SPARES_GROUP_LIST and
# SPARES_TOP_LIST at its own views.
SPARES_TOP_UNITS ?= $(foreach slice,0 1 2 3 4 5 6 7,$(slice) u_reg_spine.g_slice[$(slice)].) \
	8 u_axi_slave. 9 u_alarm_aggregator. 10 u_report_port. 11 u_reg_bridge.
SPARES_TOP_AXI_GROUP ?= 8
SPARES_USED_GROUP ?=
SPARES_USED_TOP ?=
SPARES_GROUP_LIST ?= $(FLOW_BUILD)/oam_group/views/oam_group_spares.csv
SPARES_TOP_LIST ?= $(FLOW_BUILD)/oam_egress/views/oam_egress_spares.csv
spares_settings_partition = SPARES_LEVEL=partition SPARES_GROUPS=64
spares_settings_top = SPARES_LEVEL=top SPARES_GROUPS=12 SPARES_UNITS='$(SPARES_TOP_UNITS)' \
	SPARES_AXI_GROUP=$(SPARES_TOP_AXI_GROUP) SPARES_AXI_CLOCK=clk_axi
spares_check = @mkdir -p $(dir $(3)) $(dir $(4)); set -o pipefail; $(spares_settings_$(1)) CHECK_ODB=$(2) \
	CHECK_CSV=$(3) SPARES_USED=$(5) timeout $(CHECK_TIMEOUT) openroad -exit -no_init -no_splash \
	-threads $(FLOW_THREADS) $(CURDIR)/scripts/check_spares.tcl 2>&1 | tee $(4)

.PHONY: check-spares-oam_group check-spares-final-oam_group check-spares-oam_egress check-spares-final-oam_egress
check-spares-oam_group: place-oam_group
	$(call spares_check,partition,$(CHECK_GROUP_RESULTS)/3_place.odb,$(CHECK_GROUP_OUT)/spares_placed.csv,\
		$(CHECK_GROUP_OUT)/spares_placed.log)

check-spares-final-oam_group: final-oam_group
	$(call spares_check,partition,$(CHECK_GROUP_ODB),$(SPARES_GROUP_LIST),\
		$(CHECK_GROUP_OUT)/spares_final.log,$(SPARES_USED_GROUP))

check-spares-oam_egress: place-oam_egress
	$(call spares_check,top,$(CHECK_TOP_RESULTS)/3_place.odb,$(CHECK_TOP_OUT)/spares_placed.csv,\
		$(CHECK_TOP_OUT)/spares_placed.log)

check-spares-final-oam_egress: final-oam_egress
	$(call spares_check,top,$(CHECK_TOP_ODB),$(SPARES_TOP_LIST),\
		$(CHECK_TOP_OUT)/spares_final.log,$(SPARES_USED_TOP))

# Metal-only ECO trial on the final partition
# It runs in a folder of its own, from a copy of the final database, with the procedures of flow/lib/eco_change.tcl
# at four threads. Each attempt is a session of its own: a session that the procedures stop names the nets to
# free in the next one. signoff's frozen check then compares the routed trial with the final partition.
ECO_TRIAL_WORK := $(FLOW_BUILD)/eco_trial
ECO_TRIAL_RESULTS := $(ECO_TRIAL_WORK)/results/asap7/oam_group/trial
ECO_TRIAL_LOGS := $(ECO_TRIAL_WORK)/logs/asap7/oam_group/trial
eco_trial_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/oam_group/config.mk WORK_HOME=$(ECO_TRIAL_WORK) PROJECT_DIR=$(CURDIR) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' SKIP_REPORT_METRICS=1 FLOW_VARIANT=trial

.PHONY: eco-trial-oam_group
eco-trial-oam_group: final-oam_group
	rm -rf $(ECO_TRIAL_WORK)
	mkdir -p $(ECO_TRIAL_RESULTS)
	cp $(oam_group_results)/6_final.odb $(oam_group_results)/6_final.sdc $(ECO_TRIAL_RESULTS)/
	for attempt in 1 2 3 4; do \
		if $(eco_trial_orfs) RUN_LOG_NAME_STEM=trial_$$attempt run RUN_SCRIPT=$(CURDIR)/flow/oam_group/eco_trial.tcl; then \
			echo "eco-trial: routed in session $$attempt"; break; \
		fi; \
		grep -q "eco_change: DRT-1231\|eco_change: .* go into" $(ECO_TRIAL_LOGS)/trial_$$attempt.log || exit 1; \
		[ $$attempt -lt 4 ] || exit 1; \
	done
	$(SIGNOFF) run signoff/oam_group_trial.toml --only frozen -j $(SIGNOFF_THREADS) --out build/signoff/oam_group_trial
