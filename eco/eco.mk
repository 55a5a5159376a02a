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

.PHONY: eco-change-share eco-hold-share eco-frozen-cells eco-checks eco-data-slew eco-rerouted-nets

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

# Clock nets with the base's wires and rule, and the data nets that the ECO rerouted, reported
# without a limit
eco-rerouted-nets:
	@mkdir -p $(ECO_WORK)
	BASE_DB=$(ECO_BASE_DB) ECO_DB=$(ECO_DB) \
	  $(ECO_OPENROAD) -log $(ECO_WORK)/rerouted_nets.log scripts/eco_rerouted_nets.tcl

# Transition of data and clock nets at each corner in each mode, on sign-off's extraction of the
# corner. It stands in for sign-off's electrical check, which holds the clock tree's pins to the
# data nets' limit too (see scripts/eco_data_slew.tcl). One session a corner and mode, three at a
# time. Clock pins are held to the base's 160 ps, since the clock tree is frozen.
ECO_SIGNOFF ?= build/signoff-eco
ECO_SLEW_LIMIT_PS = 125
ECO_CLOCK_SLEW_LIMIT_PS = 160
ECO_SLEW_CORNERS = SS TT FF
ECO_SLEW_MODES = func shift
ECO_SLEW_LIBS_SS = $(shell . $(abspath $(ECO_PLATFORM)) && echo $$SLOW_LIB_FILES)
ECO_SLEW_LIBS_TT = $(shell . $(abspath $(ECO_PLATFORM)) && echo $$TC_NLDM_LIB_FILES $$ADDITIONAL_LIBS)
ECO_SLEW_LIBS_FF = $(shell . $(abspath $(ECO_PLATFORM)) && echo $$FAST_LIB_FILES)
ECO_SLEW_SDC_func = constraints/func.sdc eco/margins.sdc
ECO_SLEW_SDC_shift = constraints/shift.sdc eco/margins.sdc
ECO_PLATFORM = $(ECO_WORK)/platform.sh
ECO_SLEW_RUNS = $(foreach corner,$(ECO_SLEW_CORNERS),$(foreach mode,$(ECO_SLEW_MODES),eco-data-slew-$(corner)-$(mode)))

# The platform's Liberty lists, as the ECO's final steps see them with the SLVT flavour of its
# threshold swaps, with the macros' views at every corner
$(ECO_PLATFORM): flow/config.mk flow/synth.mk flow/flow.mk $(FLOW_HOME)/platforms/asap7/config.mk
	$(call orfs_exports,$@,SLOW_LIB_FILES FAST_LIB_FILES TC_NLDM_LIB_FILES ADDITIONAL_LIBS,ASAP7_USE_VT='$(ECO_VT)')

eco-data-slew: $(ECO_PLATFORM)
	@$(MAKE) --no-print-directory -k -j3 $(ECO_SLEW_RUNS) && echo "eco slew: PASS at every corner and mode" \
	  || { echo "eco slew: FAIL"; exit 1; }

.PHONY: $(ECO_SLEW_RUNS)
$(ECO_SLEW_RUNS): eco-data-slew-%: $(ECO_PLATFORM)
	@mkdir -p $(ECO_WORK)
	DB=$(ECO_DB) SPEF=$(ECO_SIGNOFF)/parasitics/$(word 1,$(subst -, ,$*)).spef \
	  LIBS='$(ECO_SLEW_LIBS_$(word 1,$(subst -, ,$*)))' SDC='$(ECO_SLEW_SDC_$(word 2,$(subst -, ,$*)))' \
	  LIMIT_PS=$(ECO_SLEW_LIMIT_PS) CLOCK_LIMIT_PS=$(ECO_CLOCK_SLEW_LIMIT_PS) LABEL='$(subst -, ,$*)' \
	  $(ECO_OPENROAD) -log $(ECO_WORK)/data_slew_$*.log scripts/eco_data_slew.tcl

# Run all five, and fail after the last one if any failed
eco-checks:
	@failed=""; \
	for target in eco-change-share eco-hold-share eco-frozen-cells eco-rerouted-nets eco-data-slew; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-checks: FAIL,$$failed"; exit 1; fi; \
	echo "eco-checks: PASS"
