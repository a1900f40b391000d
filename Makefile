# Ixworth-OAM build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all vectors ci signoff clean ci-flow-oam_group ci-early-oam_group ci-early-oam_egress reset-x

all: place-oam_group

include flow/flow.mk
-include flow/oam_egress.mk
include flow/scan.mk
include flow/checks.mk
include flow/eco_source.mk
include flow/eco.mk

# Regenerate the test vectors
vectors:
	$(PYTHON) tests/gen_oam_group_cases.py
	$(PYTHON) tests/gen_oam_egress_cases.py

# Run the landing checks
# Each step runs on its own, so that one failure does not hide the others, and the runner prints one closing line.
CI_THREADS ?= 12
CI_STEPS := ci-bench-oam_group ci-bench-oam_egress ci-bench-eco-oam_group ci-bench-eco-oam_egress reset-x \
	ci-flow-oam_group ci-early-oam_group ci-early-oam_egress

ci:
	bash scripts/run_ci.sh $(CI_STEPS)

ci-bench-%:
	$(SIGNOFF) run signoff/$*.toml -j $(CI_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench-$*

# Run the benches of the ECO's patched copy
# The top's mutants take about twelve minutes at four threads, more than the landing's budget leaves, and the
# partition's copy mutates the module that the ECO changes, so the top's copy runs without them in CI. make
# signoff runs them.
ci_eco_checks_oam_group := lock,design,bench,coverage,mutants
ci_eco_checks_oam_egress := lock,design,bench,coverage
ci-bench-eco-%: eco-source
	$(SIGNOFF) run signoff/$*_eco.toml -D eco_source=$(patsubst $(CURDIR)/%,%,$(ECO_SRC)) -j $(CI_THREADS) \
		--only $(ci_eco_checks_$*) --out $(FLOW_BUILD)/signoff/ci-bench-eco-$*

ci-flow-oam_group: place-oam_group check-oam_group check-supplies-oam_group check-spares-oam_group

# Check that every supply pin of the placed design is connected
check-supplies-%: place-%
	CHECK_ODB=$(FLOW_BUILD)/$*/results/asap7/$*/base/3_place.odb \
	openroad -exit -no_init -no_splash -threads 4 scripts/check_supplies.tcl

ci-early-oam_group: early-oam_group

ci-early-oam_egress: views-oam_group synth-oam_egress
	$(SIGNOFF) run signoff/oam_egress.toml -j $(CI_THREADS) --early $(FLOW_BUILD)/oam_egress/synth.v --out $(FLOW_BUILD)/signoff/ci-early-oam_egress

# Four-state reset check of the top in Icarus
# Both resets are held for their minimum length from power-up with every other input low, and no control
# output may be unknown once the resets have acted.
STDCELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RESET_X_SRC ?= $(CURDIR)
RESET_X_OUT ?= $(FLOW_BUILD)/reset_x
reset-x:
	@mkdir -p $(RESET_X_OUT)
	cd $(RESET_X_SRC) && iverilog -g2012 -o $(RESET_X_OUT)/reset_x.vvp -s reset_x_tb \
		$$($(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
		tb/fakeregfile_128x64.sv $(STDCELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
		$(STDCELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v tests/reset_x_tb.sv 2> $(RESET_X_OUT)/compile.log \
		|| { cat $(RESET_X_OUT)/compile.log; false; }
	vvp -n $(RESET_X_OUT)/reset_x.vvp | tee $(RESET_X_OUT)/run.log
	grep -q "^reset_x: PASS" $(RESET_X_OUT)/run.log

.PHONY: reset-x-eco
reset-x-eco:
	$(MAKE) --no-print-directory eco-source
	$(MAKE) --no-print-directory reset-x RESET_X_SRC=$(ECO_SRC) RESET_X_OUT=$(FLOW_BUILD)/eco/reset_x

# Build both levels, apply the ECO and sign off the changed design
# The partition's whole run must come first, because the top's levels check reads its verdict. Every step runs
# even after a failure, and the runner prints one closing line. signoff-base does the same for release 2.0.
SIGNOFF_THREADS ?= 8
SIGNOFF_STEPS := signoff-eco-oam_group checks-eco-oam_group check-spares-eco-oam_group scan-eco-oam_group \
	signoff-eco-oam_egress checks-eco-oam_egress check-spares-eco-oam_egress scan-eco-oam_egress reset-x-eco
BASE_SIGNOFF_STEPS := signoff-oam_group checks-oam_group check-spares-final-oam_group scan-oam_group \
	signoff-oam_egress checks-oam_egress check-spares-final-oam_egress scan-oam_egress reset-x

.PHONY: signoff-base
signoff:
	RUN_LABEL=signoff bash scripts/run_ci.sh $(SIGNOFF_STEPS)

signoff-base:
	RUN_LABEL=signoff-base bash scripts/run_ci.sh $(BASE_SIGNOFF_STEPS)

signoff-oam_group: routed-views-oam_group
	$(SIGNOFF) run signoff/oam_group.toml -j $(SIGNOFF_THREADS) --out build/signoff/oam_group

signoff-oam_egress: views-oam_egress
	$(SIGNOFF) run signoff/oam_egress.toml -j $(SIGNOFF_THREADS) --out build/signoff/oam_egress

# Build the hand-off views of both levels
# The trunk layer report of each level comes from its layout check on the final database. The report is
# handed off whatever that check's verdict, which the level's project checks judge, but a missing report fails.
# The spare cell lists come from the spare checks on the final databases, and the changed partition's list shows
# the spares that the ECO used. views builds release 2.1's views and views-base release 2.0's. The top is built
# by a make of its own once the partition's views exist (eco-top-inputs for release 2.1), because the top's stage
# stamps hash those views, and a stamp named before they exist would send every later make back to the top's
# synthesis.
.PHONY: views views-base
views: eco-top-inputs
	rm -f $(eco_group_work)/eco_checks/layout/trunk_layers.rpt $(oam_egress_work)/eco_checks/layout/trunk_layers.rpt
	-$(MAKE) --no-print-directory layout-oam_group $(eco_group_checks)
	-$(MAKE) --no-print-directory layout-oam_egress $(eco_top_checks)
	cp $(eco_group_work)/eco_checks/layout/trunk_layers.rpt $(eco_group_views)/oam_group_trunk_layers.rpt
	cp $(oam_egress_work)/eco_checks/layout/trunk_layers.rpt $(eco_top_views)/oam_egress_trunk_layers.rpt
	$(MAKE) --no-print-directory check-lef $(eco_top_checks)
	$(MAKE) --no-print-directory check-spares-eco-oam_group check-spares-eco-oam_egress

views-base: routed-views-oam_group
	$(MAKE) --no-print-directory views-oam_egress
	rm -f $(CHECK_GROUP_OUT)/layout/trunk_layers.rpt $(CHECK_TOP_OUT)/layout/trunk_layers.rpt
	-$(MAKE) --no-print-directory layout-oam_group
	-$(MAKE) --no-print-directory layout-oam_egress
	cp $(CHECK_GROUP_OUT)/layout/trunk_layers.rpt $(FLOW_BUILD)/oam_group/views/oam_group_trunk_layers.rpt
	cp $(CHECK_TOP_OUT)/layout/trunk_layers.rpt $(FLOW_BUILD)/oam_egress/views/oam_egress_trunk_layers.rpt
	$(MAKE) --no-print-directory check-lef
	$(MAKE) --no-print-directory check-spares-final-oam_group check-spares-final-oam_egress

checks-oam_group scan-oam_group: final-oam_group
checks-oam_egress scan-oam_egress: final-oam_egress final-oam_group

clean:
	rm -rf build/*
