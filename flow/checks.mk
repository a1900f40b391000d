# Project sign-off checks

CHECK_SCRIPTS := $(CURDIR)/scripts/signoff
CHECK_LIBRARY ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_SRAM_LIB ?= $(CHECK_LIBRARY)/fakeregfile_128x64.lib
CHECK_THREADS ?= 2
CHECK_TIMEOUT ?= 3600
CHECK_CORNERS ?= slow typical fast
CHECK_MODES ?= func shift

# Libraries for the latency count, which needs only pin directions and clock pins
CHECK_TYPICAL_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(CHECK_LIBRARY)/asap7sc7p5t_,\
	AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
	SEQ_$(vt)_TT_nldm_220123.lib SIMPLE_$(vt)_TT_nldm_211120.lib.gz)) $(CHECK_SRAM_LIB)

# Name each level's inputs
# A level's checks read its final database, netlist and parasitics, and a top's also those of its partition. The
# derivative's levels share the standard part's constraints.
CHECK_PARTITIONS := oam_group oam_group128
CHECK_TOPS := oam_egress oam_egress128
define check_inputs
$(1)_out := $(FLOW_BUILD)/$(1)/checks
$(1)_netlist := $$($(1)_results)/6_final.v
$(1)_spef := $$($(1)_results)/6_final.spef
$(1)_odb := $(FLOW_BUILD)/$(1)/final.odb
$(1)_floorplan_odb := $$($(1)_results)/2_floorplan.odb
$(1)_sdc := constraints/$(3).sdc
$(1)_block := $(2)
$(1)_netlists := $$(strip $$($(1)_netlist) $(if $(2),$$($(2)_netlist)))
$(1)_block_spef := $(if $(2),$$($(2)_spef))
$(1)_views_model := $(if $(2),$(FLOW_BUILD)/$(2)/views)
endef
$(eval $(call check_inputs,oam_group,,oam_group))
$(eval $(call check_inputs,oam_group128,,oam_group))
$(eval $(call check_inputs,oam_egress,oam_group,oam_egress))
$(eval $(call check_inputs,oam_egress128,oam_group128,oam_egress))

# Run one timing session of a level for a mode and a corner
# A missing input is left out of the prerequisites, so that the session itself stops on it and names it. A session
# that fails leaves no figures file and does not stop make, so that every judge still runs and prints its FAIL
# line. A flat session of the top holds about 6 GB, so run several at once only where memory allows.
define check_session
$($(1)_out)/sessions/figures_$(2)_$(3).tsv: $(wildcard $($(1)_netlists) $($(1)_spef) $($(1)_block_spef)) \
		$(CHECK_SCRIPTS)/flat_session.tcl $(CHECK_SCRIPTS)/libraries.tcl $($(1)_sdc) flow/grade.tcl
	@mkdir -p $$(@D)
	@echo "checks: $(1) timing session, mode $(2), $(3) corner"
	CHECK_CORNER=$(3) CHECK_MODE=$(2) CHECK_TOP=$(1) CHECK_BLOCK=$($(1)_block) CHECK_OUT=$$(@D) \
	CHECK_PROJECT=$(CURDIR) CHECK_NETLISTS='$($(1)_netlists)' CHECK_SPEF=$($(1)_spef) \
	CHECK_BLOCK_SPEF=$($(1)_block_spef) CHECK_SDC=$($(1)_sdc) CHECK_LIBRARY=$(CHECK_LIBRARY) \
	CHECK_SRAM_LIB=$(CHECK_SRAM_LIB) timeout $(CHECK_TIMEOUT) sta -no_init -threads $(CHECK_THREADS) \
		-exit $(CHECK_SCRIPTS)/flat_session.tcl > $$(@D)/session_$(2)_$(3).log 2>&1 \
		|| { tail -5 $$(@D)/session_$(2)_$(3).log; rm -f $$@; echo "checks: $(1) $(2) $(3) session failed"; }
endef
$(foreach level,$(CHECK_PARTITIONS) $(CHECK_TOPS),$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
	$(eval $(call check_session,$(level),$(mode),$(corner))))))
$(foreach level,$(CHECK_PARTITIONS) $(CHECK_TOPS),$(eval $(level)_sessions := $(foreach mode,$(CHECK_MODES),\
	$(foreach corner,$(CHECK_CORNERS),$($(level)_out)/sessions/figures_$(mode)_$(corner).tsv))))

# Judge the sessions
# Each judge prints its table and closing line into the level's checks folder and fails on FAIL.
judge = set -o pipefail; timeout $(CHECK_TIMEOUT) python3 -B $(CHECK_SCRIPTS)/$(1) 2>&1 | tee $(2)

# Judge the clock slew, layout and latency of every level
# The layout figures of a top count the SLVT share of every partition copy from the partition's own figures.
define level_checks
.PHONY: clock-slew-$(1) layout-$(1) latency-$(1)
clock-slew-$(1): $$($(1)_sessions)
	$$(call judge,clock_slew.py --sessions $$($(1)_out)/sessions --modes $$(CHECK_MODES) \
		--corners $$(CHECK_CORNERS),$$($(1)_out)/clock_slew.log)

layout-$(1):
	@mkdir -p $$($(1)_out)/layout
	set -o pipefail; CHECK_LEVEL=$(2) CHECK_OUT=$$($(1)_out)/layout CHECK_PROJECT=$(CURDIR) \
	CHECK_ODB=$$($(1)_odb) CHECK_FLOORPLAN_ODB=$$($(1)_floorplan_odb) CHECK_LIBRARY=$$(CHECK_LIBRARY) \
	CHECK_SRAM_LIB=$$(CHECK_SRAM_LIB) $(if $(3),CHECK_PARTITION_FIGURES=$$($(3)_out)/layout/layout_figures.tsv) \
	timeout $$(CHECK_TIMEOUT) openroad -exit -no_init -no_splash -threads $$(CHECK_THREADS) \
		$$(CHECK_SCRIPTS)/layout_figures.tcl 2>&1 | grep -v STA-1212 | tee $$($(1)_out)/layout_figures.log

# Count the registers from the ingress to the egress pins
latency-$(1):
	@mkdir -p $$($(1)_out)
	$$(call judge,latency.py --top $(1) --netlists $$($(1)_netlists) --liberty $$(CHECK_TYPICAL_LIBS) \
		--out $$($(1)_out)/latency,$$($(1)_out)/latency.log)
endef
$(foreach level,$(CHECK_PARTITIONS),$(eval $(call level_checks,$(level),partition,)))
$(foreach level,$(CHECK_TOPS),$(eval $(call level_checks,$(level),top,$($(level)_block))))

# Judge a partition's clock alone
# Alone, the partition is held to its tree budget of 190 ps at the slow corner, counted from its clock pin. Its
# constraints drive the pin with a BUFx2 that stands for the top's tap driver, whose delay the trunk's budget
# already holds, so each arrival is taken less the clock's own arrival at the pin; the BUFx2's edge stays in.
define partition_checks
.PHONY: checks-$(1) clock-insertion-$(1)
checks-$(1): clock-slew-$(1) clock-insertion-$(1) layout-$(1) latency-$(1)

clock-insertion-$(1): $$($(1)_sessions)
	$$(call judge,clock_insertion.py --sessions $$($(1)_out)/sessions --mode func --corners $$(CHECK_CORNERS) \
		--insertion 190 --insertion-corner slow --from-pin,$$($(1)_out)/clock_insertion.log)
endef
$(foreach level,$(CHECK_PARTITIONS),$(eval $(call partition_checks,$(level))))

# Judge a top across its hierarchy
# Insertion is judged in func, where every clock gate passes the clock to the timer, against the limits less the
# plan's 30 ps margin. Block-wide skew counts every register on the core and AXI clocks, and the divider flop, which
# starts the AXI clock, is judged on its own. Each copy's split at its pin is reported, and its edge there may be
# no slower than the one the partition was timed alone with. The divider's pattern starts with a wildcard, because
# a wrapping top puts its instance name in front.
CHECK_DIVIDER ?= *u_clock_divider.divider*/CLK
CHECK_MARGIN ?= 30
define top_checks
.PHONY: checks-$(1) flat-timing-$(1) clock-insertion-$(1)
checks-$(1): flat-timing-$(1) clock-slew-$(1) clock-insertion-$(1) layout-$(1) latency-$(1) check-views-$(1) \
	check-lef-$(1)

flat-timing-$(1): $$($(1)_sessions)
	$$(call judge,flat_timing.py --sessions $$($(1)_out)/sessions --modes $$(CHECK_MODES) \
		--corners $$(CHECK_CORNERS),$$($(1)_out)/flat_timing.log)

clock-insertion-$(1): $$($(1)_sessions) $$($(2)_sessions)
	$$(call judge,clock_insertion.py --sessions $$($(1)_out)/sessions --mode func \
		--corners $$(CHECK_CORNERS) --divider '$$(CHECK_DIVIDER)' --margin $$(CHECK_MARGIN) \
		--partition-sessions $$($(2)_out)/sessions,$$($(1)_out)/clock_insertion.log)
endef
$(eval $(call top_checks,oam_egress,oam_group))
$(eval $(call top_checks,oam_egress128,oam_group128))

# Compare a top on the partition's model with flat timing
# Each corner has a model session, which times the top on the partition's Liberty, and a flat one on both
# netlists with the partition's parasitics under every copy. The flat session takes the model session's port
# reference registers. A stream slack under the judged slack, a worst control path or a clock arrival that
# differs by more than its tolerance fails. Flat timing leaves the top's wire off the nets that the partition
# drives (0.4 fF for 5.9 fF on a register response bit), so partition outputs and control paths get 20 ps.
VIEWS_TOLERANCE ?= 5
VIEWS_OUTPUT_TOLERANCE ?= 20
VIEWS_JUDGED ?= 150
views_inputs = CHECK_CORNER=$(2) CHECK_MODE=func CHECK_VIEWS_ROLE=$(1) CHECK_BLOCK=$($(3)_block) CHECK_TOP=$(3) \
	CHECK_PROJECT=$(CURDIR) CHECK_OUT=$($(3)_out)/views CHECK_LIBRARY=$(CHECK_LIBRARY) \
	CHECK_SRAM_LIB=$(CHECK_SRAM_LIB) CHECK_SDC=$($(3)_sdc) CHECK_SPEF=$($(3)_spef) \
	CHECK_BLOCK_SPEF=$($(3)_block_spef) CHECK_BLOCK_LIB=$($(3)_views_model)/$($(3)_block)_$(2).lib \
	CHECK_NETLISTS='$($(3)_netlist)$(if $(filter flat,$(1)), $($($(3)_block)_netlist))'

define views_session
$($(3)_out)/views/edge_$(1)_func_$(2).tsv: $(CURDIR)/scripts/check_views.tcl $(if $(filter flat,$(1)),\
		$($(3)_out)/views/edge_model_func_$(2).tsv,$(wildcard $($(3)_views_model)/$($(3)_block)_$(2).lib))
	@mkdir -p $$(@D)
	@echo "checks: $(1) edge session, $(2) corner"
	set -o pipefail; $(call views_inputs,$(1),$(2),$(3)) timeout $(CHECK_TIMEOUT) sta -no_init -threads $(CHECK_THREADS) \
		-exit $(CURDIR)/scripts/check_views.tcl 2>&1 | grep -v 1212 > $$(@D)/session_$(1)_$(2).log \
		|| { tail -5 $$(@D)/session_$(1)_$(2).log; rm -f $$@; echo "checks: $(1) $(2) edge session failed"; }
endef
$(foreach top,$(CHECK_TOPS),$(foreach role,model flat,$(foreach corner,$(CHECK_CORNERS),\
	$(eval $(call views_session,$(role),$(corner),$(top))))))

# Check the abstracts of a top and its partition
define top_views_checks
.PHONY: check-views-$(1) check-lef-$(1)
check-views-$(1): $(foreach role,model flat,$(foreach corner,$(CHECK_CORNERS),\
		$($(1)_out)/views/edge_$(role)_func_$(corner).tsv))
	set -o pipefail; tclsh $(CURDIR)/scripts/compare_views.tcl $($(1)_out)/views func $$(VIEWS_TOLERANCE) \
		$$(VIEWS_OUTPUT_TOLERANCE) $$(VIEWS_JUDGED) $$(CHECK_CORNERS) | tee $($(1)_out)/views/compare.log

check-lef-$(1):
	tclsh $(CURDIR)/scripts/check_lef.tcl $(FLOW_BUILD)/$(2)/views/$(2).lef partition
	tclsh $(CURDIR)/scripts/check_lef.tcl $(FLOW_BUILD)/$(1)/views/$(1).lef top
endef
$(eval $(call top_views_checks,oam_egress,oam_group))
$(eval $(call top_views_checks,oam_egress128,oam_group128))

.PHONY: check-views check-lef
check-views: check-views-oam_egress
check-lef: check-lef-oam_egress

# Check the spare cells
# The placed checks run in CI and leave their lists in the checks folders. The final checks write the lists that
# go out with the hand-off views. A partition's group count follows from its spare grid's columns (SPARE_COLUMNS
# in its config.mk). The top's groups are named by their units, the AXI slave's group being 8, and the check puts
# the name of a wrapping top's instance in front of each unit. A metal-only ECO sets SPARES_USED_GROUP or
# SPARES_USED_TOP to its list of used spares, which only the final checks take, because the placed database never
# holds a used spare. A partition whose config.mk gives no SPARE_COLUMNS fails the check.
SPARES_TOP_UNITS ?= $(foreach slice,0 1 2 3 4 5 6 7,$(slice) u_reg_spine.g_slice[$(slice)].) \
	8 u_axi_slave. 9 u_alarm_aggregator. 10 u_report_port. 11 u_reg_bridge.
SPARES_TOP_AXI_GROUP ?= 8
SPARES_USED_GROUP ?=
SPARES_USED_TOP ?=
spare_groups = $(shell awk '$$2 == "SPARE_COLUMNS" { columns = $$4 } END { print columns ? columns * columns : "unset" }' \
	$(CURDIR)/flow/$(1)/config.mk)
spares_settings_partition = SPARES_LEVEL=partition SPARES_GROUPS=$(call spare_groups,$(1))
spares_settings_top = SPARES_LEVEL=top SPARES_GROUPS=12 SPARES_UNITS='$(SPARES_TOP_UNITS)' \
	SPARES_AXI_GROUP=$(SPARES_TOP_AXI_GROUP) SPARES_AXI_CLOCK=clk_axi
spares_check = @mkdir -p $(dir $(3)) $(dir $(4)); set -o pipefail; $(call spares_settings_$(1),$(6)) CHECK_ODB=$(2) \
	CHECK_CSV=$(3) SPARES_USED=$(5) timeout $(CHECK_TIMEOUT) openroad -exit -no_init -no_splash \
	-threads $(FLOW_THREADS) $(CURDIR)/scripts/check_spares.tcl 2>&1 | tee $(4)

define spares_checks
.PHONY: check-spares-$(1) check-spares-final-$(1)
check-spares-$(1): place-$(1)
	$$(call spares_check,$(2),$$($(1)_results)/3_place.odb,$$($(1)_out)/spares_placed.csv,\
		$$($(1)_out)/spares_placed.log,,$(1))

check-spares-final-$(1): final-$(1)
	$$(call spares_check,$(2),$$($(1)_odb),$(FLOW_BUILD)/$(1)/views/$(1)_spares.csv,\
		$$($(1)_out)/spares_final.log,$$(SPARES_USED_$(3)),$(1))
endef
$(foreach level,$(CHECK_PARTITIONS),$(eval $(call spares_checks,$(level),partition,GROUP)))
$(foreach level,$(CHECK_TOPS),$(eval $(call spares_checks,$(level),top,TOP)))
