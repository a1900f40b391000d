# Ixworth-OAM build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all vectors ci signoff signoff-standard clean reset-x reset-x-128

all: place-oam_group128

include flow/flow.mk
include flow/oam_egress.mk
include flow/scan.mk
include flow/checks.mk

# Regenerate the test vectors of both parts
vectors:
	$(PYTHON) tests/gen_oam_group_cases.py
	$(PYTHON) tests/gen_oam_group_cases.py --paths 128
	$(PYTHON) tests/gen_oam_egress_cases.py
	$(PYTHON) tests/gen_oam_egress_cases.py --paths 128

# Run the landing checks
# Each step runs on its own, so that one failure does not hide the others, and the runner prints one closing line.
CI_THREADS ?= 12
CI_STEPS := ci-bench-oam_group ci-bench-oam_egress ci-bench-oam_group128 ci-bench-oam_egress128 reset-x reset-x-128 \
	reset-skew reset-skew-128 \
	ci-flow-oam_group128 ci-early-oam_group128 ci-early-oam_egress128

ci:
	bash scripts/run_ci.sh $(CI_STEPS)

ci-bench-%:
	$(SIGNOFF) run signoff/$*.toml -j $(CI_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench-$*

# Place a partition and check it against the floorplan, supply and spare cell targets
.PHONY: ci-flow-oam_group ci-flow-oam_group128
ci-flow-oam_group ci-flow-oam_group128: ci-flow-%: place-% check-% check-supplies-% check-spares-%

# Check that every supply pin of the placed design is connected
check-supplies-%: place-%
	CHECK_ODB=$(FLOW_BUILD)/$*/results/asap7/$*/base/3_place.odb \
	openroad -exit -no_init -no_splash -threads 4 scripts/check_supplies.tcl

# Run sign-off's early checks
# A partition's run reads its placed database. A top's reads its synthesized netlist, whose synthesis needs the
# partition's placed views.
.PHONY: ci-early-oam_group ci-early-oam_group128 ci-early-oam_egress ci-early-oam_egress128
ci-early-oam_group ci-early-oam_group128: ci-early-%: early-%

ci-early-oam_egress: views-oam_group synth-oam_egress
ci-early-oam_egress128: views-oam_group128 synth-oam_egress128
ci-early-oam_egress ci-early-oam_egress128:
	$(SIGNOFF) run signoff/$(@:ci-early-%=%).toml -j $(CI_THREADS) --early $(FLOW_BUILD)/$(@:ci-early-%=%)/synth.v \
		--out $(FLOW_BUILD)/signoff/$@

# Four-state reset check of the top in Icarus
# Both resets are held for their minimum length from power-up with every other input low, and no control
# output may be unknown once the resets have acted.
STDCELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RESET_X_OUT ?= $(FLOW_BUILD)/reset_x
reset-x:
	@mkdir -p $(RESET_X_OUT)
	cd $(CURDIR) && iverilog -g2012 -o $(RESET_X_OUT)/reset_x.vvp -s reset_x_tb \
		$$($(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
		tb/fakeregfile_128x64.sv $(STDCELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
		$(STDCELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v tests/reset_x_tb.sv 2> $(RESET_X_OUT)/compile.log \
		|| { cat $(RESET_X_OUT)/compile.log; false; }
	vvp -n $(RESET_X_OUT)/reset_x.vvp | tee $(RESET_X_OUT)/run.log
	grep -q "^reset_x: PASS" $(RESET_X_OUT)/run.log

# Run the same check on the derivative's files and defines
# The bench instantiates oam_egress, so a copy of it in the output folder takes oam_egress128 in its place, and
# the copy must hold exactly one such instance.
RESET_X_128_OUT ?= $(FLOW_BUILD)/reset_x_128
reset_x_128_design := designs/oam_egress128.json
reset-x-128:
	@mkdir -p $(RESET_X_128_OUT)
	sed 's/^  oam_egress dut ($$/  oam_egress128 dut (/' tests/reset_x_tb.sv > $(RESET_X_128_OUT)/reset_x_tb.sv
	test "$$(grep -c '^  oam_egress128 dut ($$' $(RESET_X_128_OUT)/reset_x_tb.sv)" = 1 \
		|| { echo "reset_x: FAIL the bench has no single oam_egress instance to replace"; false; }
	cd $(CURDIR) && iverilog -g2012 -o $(RESET_X_128_OUT)/reset_x.vvp -s reset_x_tb \
		$$($(PYTHON) -c "import json; print(' '.join('-D' + name for name in json.load(open('$(reset_x_128_design)'))['defines']))") \
		$$($(PYTHON) -c "import json; print(' '.join(json.load(open('$(reset_x_128_design)'))['files']))") \
		tb/fakeregfile_128x64.sv $(STDCELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
		$(STDCELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v $(RESET_X_128_OUT)/reset_x_tb.sv \
		2> $(RESET_X_128_OUT)/compile.log || { cat $(RESET_X_128_OUT)/compile.log; false; }
	vvp -n $(RESET_X_128_OUT)/reset_x.vvp | tee $(RESET_X_128_OUT)/run.log
	grep -q "^reset_x: PASS" $(RESET_X_128_OUT)/run.log

# Reset synchronizer skew check of the top in Icarus
# The bench holds one first stage of a reset pin at its old value over the edge at which the other takes a change,
# in both orders, and checks that no AXI ready output is high at an AXI edge at which the logic behind the slave
# is in reset. It reaches inside the design, which the sign-off bench may not, so it runs here. The derivative's
# run names the wrapper's instance of the top.
define reset_skew
.PHONY: $(1)
$(1):
	@mkdir -p $(FLOW_BUILD)/$(2)
	sed 's/^  oam_egress dut ($$$$/  $(3) dut (/' tests/reset_skew_tb.sv > $(FLOW_BUILD)/$(2)/reset_skew_tb.sv
	test "$$$$(grep -c '^  $(3) dut ($$$$' $(FLOW_BUILD)/$(2)/reset_skew_tb.sv)" = 1 \
		|| { echo "reset_skew: FAIL the bench has no single oam_egress instance to replace"; false; }
	cd $(CURDIR) && iverilog -g2012 -o $(FLOW_BUILD)/$(2)/reset_skew.vvp -s reset_skew_tb -DEGRESS=$(4) \
		$$$$($(PYTHON) -c "import json; print(' '.join('-D' + name for name in json.load(open('$(5)')).get('defines') or []))") \
		$$$$($(PYTHON) -c "import json; print(' '.join(json.load(open('$(5)'))['files']))") \
		tb/fakeregfile_128x64.sv $(STDCELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
		$(STDCELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v $(FLOW_BUILD)/$(2)/reset_skew_tb.sv \
		2> $(FLOW_BUILD)/$(2)/compile.log || { cat $(FLOW_BUILD)/$(2)/compile.log; false; }
	vvp -n $(FLOW_BUILD)/$(2)/reset_skew.vvp | tee $(FLOW_BUILD)/$(2)/run.log
	grep -q "^reset_skew: PASS" $(FLOW_BUILD)/$(2)/run.log
endef
$(eval $(call reset_skew,reset-skew,reset_skew,oam_egress,dut,design.json))
$(eval $(call reset_skew,reset-skew-128,reset_skew_128,oam_egress128,dut.u_egress,designs/oam_egress128.json))

# Build both levels and sign them off
# The partition's whole run must come first, because the top's levels check reads its verdict, and the top's stage
# stamps hash the partition's views when its make starts. Every step runs even after a failure, and the runner
# prints one closing line. signoff builds the 128-path derivative and signoff-standard the 64-path part.
SIGNOFF_THREADS ?= 8
SIGNOFF_STEPS := signoff-oam_group128 checks-oam_group128 check-spares-final-oam_group128 scan-oam_group128 \
	signoff-oam_egress128 checks-oam_egress128 check-spares-final-oam_egress128 scan-oam_egress128 reset-x-128 \
	reset-skew-128
STANDARD_SIGNOFF_STEPS := signoff-oam_group checks-oam_group check-spares-final-oam_group scan-oam_group \
	signoff-oam_egress checks-oam_egress check-spares-final-oam_egress scan-oam_egress reset-x reset-skew

signoff:
	RUN_LABEL=signoff bash scripts/run_ci.sh $(SIGNOFF_STEPS)

signoff-standard:
	RUN_LABEL=signoff-standard bash scripts/run_ci.sh $(STANDARD_SIGNOFF_STEPS)

.PHONY: signoff-oam_group signoff-oam_group128 signoff-oam_egress signoff-oam_egress128
signoff-oam_group signoff-oam_group128: signoff-%: routed-views-%
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_THREADS) --out build/signoff/$*

signoff-oam_egress signoff-oam_egress128: signoff-%: views-%
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_THREADS) --out build/signoff/$*

checks-oam_group scan-oam_group: final-oam_group
checks-oam_group128 scan-oam_group128: final-oam_group128
checks-oam_egress scan-oam_egress: final-oam_egress final-oam_group
checks-oam_egress128 scan-oam_egress128: final-oam_egress128 final-oam_group128

# Build the hand-off views of both levels
# The trunk layer report of each level comes from its layout check on the final database. The report is
# handed off whatever that check's verdict, which the level's project checks judge, but a missing report fails.
# The spare cell lists come from the spare checks on the final databases. The top is built by a make of its own
# once the partition's views exist, because the top's stage stamps hash those views, and a stamp named before they
# exist would send every later make back to the top's synthesis. views builds the derivative's views and
# views-standard the 64-path part's.
define handoff_views
.PHONY: $(1)
$(1): routed-views-$(3)
	$$(MAKE) --no-print-directory views-$(2)
	rm -f $$($(3)_out)/layout/trunk_layers.rpt $$($(2)_out)/layout/trunk_layers.rpt
	-$$(MAKE) --no-print-directory layout-$(3)
	-$$(MAKE) --no-print-directory layout-$(2)
	cp $$($(3)_out)/layout/trunk_layers.rpt $(FLOW_BUILD)/$(3)/views/$(3)_trunk_layers.rpt
	cp $$($(2)_out)/layout/trunk_layers.rpt $(FLOW_BUILD)/$(2)/views/$(2)_trunk_layers.rpt
	$$(MAKE) --no-print-directory check-lef-$(2)
	$$(MAKE) --no-print-directory check-spares-final-$(3) check-spares-final-$(2)
endef
$(eval $(call handoff_views,views,oam_egress128,oam_group128))
$(eval $(call handoff_views,views-standard,oam_egress,oam_group))

clean:
	rm -rf build/*
