# Reference model and generated cases

PYTHON ?= python3

.PHONY: cases model-test

# Regenerate tests/cases from the model
cases:
	$(PYTHON) scripts/gen_cases.py

# Check the model, then check that the committed cases are current
model-test:
	$(PYTHON) model/selftest.py
	$(PYTHON) scripts/gen_cases.py --check

test: model-test

# Testbench at LANES = 3, which sign-off does not build
LANES3_BUILD ?= build/bench-lanes3
LANES3_RUNS ?= core_reset output_stall
LANES3_SEED ?= 18
LANES3_TIME_LIMIT ?= 600
LANES3_FILES = $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))'

.PHONY: bench-lanes3

# Build unoptimized, because the runs take seconds and the optimized build about ten minutes
bench-lanes3:
	@echo "bench-lanes3: cases for LANES 3 in $(LANES3_BUILD)/cases"
	rm -rf $(LANES3_BUILD)
	mkdir -p $(LANES3_BUILD)
	$(PYTHON) scripts/gen_cases.py --lanes 3 --out $(LANES3_BUILD)/cases
	@echo "bench-lanes3: building the testbench with LANES 3"
	files=$$($(LANES3_FILES)) && \
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -DBENCH_LANES=3 \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module medellin_ge_tb -Itb -Imacros -Irtl \
	  --Mdir $(LANES3_BUILD)/obj -o bench \
	  tests/icg_model.sv $$files > $(LANES3_BUILD)/build.log 2>&1 || { tail -20 $(LANES3_BUILD)/build.log; exit 1; }
	@failed=""; \
	for run in $(LANES3_RUNS); do \
	  echo "bench-lanes3: +test=$$run +seed=$(LANES3_SEED)"; \
	  timeout $(LANES3_TIME_LIMIT) $(LANES3_BUILD)/obj/bench +test=$$run +seed=$(LANES3_SEED) +period_ns=1.25 \
	    +cases=$(LANES3_BUILD)/cases > $(LANES3_BUILD)/$$run.log 2>&1; \
	  grep -E "^\[cycle [0-9]+\] [a-z_]+: .*(LANES|OKAY|records|done)" $(LANES3_BUILD)/$$run.log; \
	  grep -qx "BENCH PASS" $(LANES3_BUILD)/$$run.log && ! grep -q "BENCH FAIL" $(LANES3_BUILD)/$$run.log \
	    || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-lanes3: FAIL,$$failed"; exit 1; fi; \
	echo "bench-lanes3: PASS"
