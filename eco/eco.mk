# Medellin-GE production-stepping ECO

ECO_BASE_RESULTS ?= build/flow/results/asap7/medellin_ge/base
ECO_RESULTS ?= build/flow/results/asap7/medellin_ge/eco
ECO_BASE_DB ?= $(ECO_BASE_RESULTS)/6_final.odb
ECO_DB ?= $(ECO_RESULTS)/6_final.odb
ECO_WORK ?= build/checks/eco
ECO_OPENROAD = openroad -no_init -exit -threads 4

# Limits of the specification for the ECO
export ECO_CHANGE_MAX_PCT = 4
export ECO_HOLD_MAX_PCT = 10

# Root of the clock tree
export ECO_CLOCK_PORTS = clk

.PHONY: eco-change-share eco-hold-share eco-frozen-cells eco-checks

# Share of instances that the ECO adds or resizes
eco-change-share:
	@mkdir -p $(ECO_WORK)
	BASE_DB=$(ECO_BASE_DB) ECO_DB=$(ECO_DB) \
	  $(ECO_OPENROAD) -log $(ECO_WORK)/change_share.log scripts/eco_change_share.tcl

# Hold buffers' share of the cell area, the base's and the ECO's together
eco-hold-share:
	@mkdir -p $(ECO_WORK)
	BASE_DB=$(ECO_BASE_DB) ECO_DB=$(ECO_DB) \
	  $(ECO_OPENROAD) -log $(ECO_WORK)/hold_share.log scripts/eco_hold_share.tcl

# Flops, macros and the clock tree as the base left them
eco-frozen-cells:
	@mkdir -p $(ECO_WORK)
	BASE_DB=$(ECO_BASE_DB) ECO_DB=$(ECO_DB) \
	  $(ECO_OPENROAD) -log $(ECO_WORK)/frozen_cells.log scripts/eco_frozen_cells.tcl

# Run all three, and fail after the last one if any failed
eco-checks:
	@failed=""; \
	for target in eco-change-share eco-hold-share eco-frozen-cells; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-checks: FAIL,$$failed"; exit 1; fi; \
	echo "eco-checks: PASS"
