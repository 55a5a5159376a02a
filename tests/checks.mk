# Project checks beside sign-off

# Limits of the specification that sign-off does not hold
export CHECK_CELLS = 50000
export CHECK_CELLS_TOLERANCE_PCT = 10
export CHECK_SLVT_MAX_PCT = 35
export CHECK_UTILIZATION_PCT = 53
export CHECK_UTILIZATION_TOLERANCE_PCT = 1
export CHECK_SCAN_CHAINS = 8
export CHECK_SCAN_PERIOD_NS = 10

# Inputs, the final database of the flow unless given
CHECK_RESULTS ?= build/flow/results/asap7/medellin_ge/base
CHECK_DB ?= $(CHECK_RESULTS)/6_final.odb
CHECK_NETLIST ?= $(CHECK_DB)
CHECK_CHAINS ?= $(CHECK_RESULTS)/scan_chains.txt
CHECK_SYNTH_DB ?= $(CHECK_RESULTS)/1_synth.odb
CHECK_SPEF ?= $(if $(filter %/6_final.odb,$(CHECK_DB)),$(basename $(CHECK_DB)).spef)
CHECK_WORK ?= build/checks
CHECK_SIGNOFF ?= build/signoff
CHECK_SIDE ?= $(shell sed -n 's/^export OUTLINE_SIDE = //p' flow/config.mk)

.PHONY: scan-sim x-check physical-check ir-regions project-checks

# Shift a pattern through every scan chain of the netlist
scan-sim:
	tclsh scripts/scan_shift_sim.tcl $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECK_WORK)/scan_sim

# Look for unknown control outputs of the RTL after reset
x-check:
	tclsh scripts/x_check_sim.tcl $(CHECK_WORK)/x_check

# Hold the database to the size, threshold and utilization targets, and report its clocks
physical-check:
	mkdir -p $(CHECK_WORK)
	DB=$(CHECK_DB) SYNTH_DB=$(CHECK_SYNTH_DB) SPEF=$(CHECK_SPEF) CONFIG=flow/config.mk SDC=constraints/func.sdc \
	  openroad -no_init -exit -threads 4 -log $(CHECK_WORK)/physical.log scripts/check_physical.tcl

# Read the drop of each region from the voltage reports of the last whole sign-off run
ir-regions:
	$(PYTHON) scripts/ir_regions.py $(CHECK_SIGNOFF) $(CHECK_SIDE)

# Run them all, and fail after the last one if any failed
project-checks:
	@failed=""; \
	for target in x-check scan-sim physical-check ir-regions; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "project-checks: FAIL,$$failed"; exit 1; fi; \
	echo "project-checks: PASS"
