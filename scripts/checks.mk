# Reset and scan checks of the final netlists

include tools/checks.mk

CHECKS_DIR ?= $(BUILD)/checks
CHECK_NETLISTS ?= $(BUILD)
CHECK_ENV = NCS_SIMULATE_RTL='$(simulate_rtl)' NCS_SIMULATE_NETLIST='$(simulate_netlist)'

.PHONY: check-reset check-scan

# RTL and the top's final netlist with its partitions, from an unknown start
check-reset: $(foreach level,$(LEVELS),$(CHECK_NETLISTS)/$(level)/final.v)
	$(CHECK_ENV) $(PYTHON) scripts/reset_check.py --netlists $(CHECK_NETLISTS) --work $(CHECKS_DIR)/reset --platform $(PLATFORM_DIR)

# Every chain of each level, the top with its partitions
check-scan: $(foreach level,$(LEVELS),$(CHECK_NETLISTS)/$(level)/final.v $(CHECK_NETLISTS)/$(level)/scan_chains.json)
	$(CHECK_ENV) $(PYTHON) scripts/scan_shift.py --netlists $(CHECK_NETLISTS) --work $(CHECKS_DIR)/scan --platform $(PLATFORM_DIR) $(LEVELS)
