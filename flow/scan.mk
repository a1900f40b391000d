# Scan shift simulation targets

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(CURDIR)/build
SCAN_GROUP_NETLIST ?= $(FLOW_BUILD)/oam_group/results/asap7/oam_group/base/6_final.v
SCAN_TOP_NETLIST ?= $(FLOW_BUILD)/oam_egress/results/asap7/oam_egress/base/6_final.v
SCAN_GROUP_OUT ?= $(FLOW_BUILD)/oam_group/scan
SCAN_TOP_OUT ?= $(FLOW_BUILD)/oam_egress/scan
SCAN_SEED ?= 1

.PHONY: scan-oam_group scan-oam_egress

# Shift through the partition's eight chains in Icarus
# Icarus keeps four states, so an unknown on scan_out after the chain has filled fails the run.
scan-oam_group:
	SCAN_SEED=$(SCAN_SEED) FLOW_HOME=$(FLOW_HOME) bash tests/scan/scan_shift.sh --top oam_group --sim icarus \
		--out $(SCAN_GROUP_OUT) $(SCAN_GROUP_NETLIST)

# Shift through the top's eight chains, each across all eight partitions, in Verilator
# At its rate on one partition, Icarus would need about an hour for eight times the cells over seven times the
# cycles. Verilator starts every flop at a random value, which stands in for the unknowns that it cannot show.
scan-oam_egress:
	SCAN_SEED=$(SCAN_SEED) FLOW_HOME=$(FLOW_HOME) bash tests/scan/scan_shift.sh --top oam_egress --sim verilator \
		--out $(SCAN_TOP_OUT) $(SCAN_TOP_NETLIST) $(SCAN_GROUP_NETLIST)
