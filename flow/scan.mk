# Scan shift simulation targets

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(CURDIR)/build
SCAN_SEED ?= 1

# Shift through a partition's eight chains in Icarus
# Icarus keeps four states, so an unknown on scan_out after the chain has filled fails the run.
define partition_scan
.PHONY: scan-$(1)
scan-$(1):
	SCAN_SEED=$$(SCAN_SEED) FLOW_HOME=$$(FLOW_HOME) bash tests/scan/scan_shift.sh --top $(1) --sim icarus \
		--out $(FLOW_BUILD)/$(1)/scan $$($(1)_results)/6_final.v
endef
$(eval $(call partition_scan,oam_group))
$(eval $(call partition_scan,oam_group128))

# Shift through a top's eight chains, each across all eight partitions, in Verilator
# At its rate on one partition, Icarus would need about an hour for eight times the cells over seven times the
# cycles. Verilator starts every flop at a random value, which stands in for the unknowns that it cannot show.
define top_scan
.PHONY: scan-$(1)
scan-$(1):
	SCAN_SEED=$$(SCAN_SEED) FLOW_HOME=$$(FLOW_HOME) bash tests/scan/scan_shift.sh --top $(1) --sim verilator \
		--out $(FLOW_BUILD)/$(1)/scan $$($(1)_results)/6_final.v $$($(2)_results)/6_final.v
endef
$(eval $(call top_scan,oam_egress,oam_group))
$(eval $(call top_scan,oam_egress128,oam_group128))
