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

# Testbench at LANES 3

LANES3_STALL_WORK ?= build/bench-lanes3-stall
LANES3_STALL_RUN ?= +test=output_stall +seed=22
LANES3_STALL_JOBS ?= 4
LANES3_STALL_RTL = $(patsubst $(CURDIR)/rtl/medellin_ge.sv,$(abspath $(LANES3_STALL_WORK))/rtl/medellin_ge.sv,$(shell $(PYTHON) flow/design_files.py design.json))

.PHONY: bench-lanes3-stall

# Build the testbench on a copy of the top whose LANES default is 3, and run it from a folder whose tests/cases hold
# cases made for three lanes. A missing tool or file, or a run without BENCH PASS as its last line, fails.
bench-lanes3-stall:
	@echo "bench-lanes3-stall: cases and top at LANES 3 in $(LANES3_STALL_WORK)"
	@command -v verilator > /dev/null || { echo "bench-lanes3-stall: FAIL, verilator not found"; exit 1; }
	rm -rf $(LANES3_STALL_WORK)/rtl $(LANES3_STALL_WORK)/tests $(LANES3_STALL_WORK)/run.log
	mkdir -p $(LANES3_STALL_WORK)/rtl $(LANES3_STALL_WORK)/tests
	$(PYTHON) scripts/gen_cases.py --lanes 3 --out $(LANES3_STALL_WORK)/tests/cases --only workload
	sed 's/^  parameter int LANES = 2$$/  parameter int LANES = 3/' rtl/medellin_ge.sv > $(LANES3_STALL_WORK)/rtl/medellin_ge.sv
	@grep -q '^  parameter int LANES = 3$$' $(LANES3_STALL_WORK)/rtl/medellin_ge.sv \
	  || { echo "bench-lanes3-stall: FAIL, no LANES default found in rtl/medellin_ge.sv"; exit 1; }
	@echo "bench-lanes3-stall: building the testbench"
	verilator --binary --timing -j $(LANES3_STALL_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module medellin_ge_tb --Mdir $(LANES3_STALL_WORK)/obj -o bench -Itb -Imacros \
	  tests/icg_model.sv $(LANES3_STALL_RTL) macros/fakeram_256x64.sv macros/fakeram_256x128.sv \
	  macros/fakeram7_64x256.sv macros/fakeregfile_64x64.sv tb/medellin_ge_tb.sv > $(LANES3_STALL_WORK)/build.log 2>&1 \
	  || { tail -20 $(LANES3_STALL_WORK)/build.log; echo "bench-lanes3-stall: FAIL, the build failed"; exit 1; }
	@echo "bench-lanes3-stall: running $(LANES3_STALL_RUN)"
	cd $(LANES3_STALL_WORK) && timeout 60 ./obj/bench $(LANES3_STALL_RUN) +period_ns=1.25 > run.log 2>&1; \
	  status=$$?; cat run.log; \
	  if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' run.log | tail -1)" != "BENCH PASS" ] || grep -q 'BENCH FAIL' run.log; then \
	    echo "bench-lanes3-stall: FAIL"; exit 1; \
	  fi
	@echo "bench-lanes3-stall: PASS"
