# Netlist checks that sign-off does not make

CHECK_FLOW = $(or $(BUILD),build/flow)
CHECK_NETLIST ?= $(CHECK_FLOW)/results/ihp-sg13g2/cld_chip/base/6_final.v

# The flow's chain list is written with the placed netlist, and a later placement rewrites it, so it is held
# against the placed netlist only
CHECK_CHAIN_LIST = $(CHECK_FLOW)/reports/ihp-sg13g2/cld_chip/base/scan_chains.rpt
CHECK_CHAIN_REPORT ?= $(if $(filter $(CHECK_FLOW)/place/%,$(CHECK_NETLIST)),$(wildcard $(CHECK_CHAIN_LIST)))

.PHONY: check-scan check-fourstate check-gate-bist netlist-checks

# Scan shift through every chain, lengths traced in the netlist
check-scan:
	scripts/check_scan.sh $(CHECK_NETLIST) $(CHECK_CHAIN_REPORT)

# Control outputs known after both resets, on the RTL and the netlist
check-fourstate:
	scripts/check_fourstate.sh $(CHECK_NETLIST)

# The bench's BIST run on gates, with the kit's SRAM models
check-gate-bist:
	scripts/check_gate_bist.sh $(CHECK_NETLIST)

netlist-checks:
	@failed=""; \
	scripts/check_scan.sh $(CHECK_NETLIST) $(CHECK_CHAIN_REPORT) || failed="$$failed scan"; \
	scripts/check_fourstate.sh $(CHECK_NETLIST) || failed="$$failed fourstate"; \
	scripts/check_gate_bist.sh $(CHECK_NETLIST) || failed="$$failed gate-bist"; \
	test -z "$$failed" || { echo "netlist checks failed:$$failed"; false; }
