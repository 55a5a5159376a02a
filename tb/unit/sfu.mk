# Special-function unit test

SFU_BUILD   := build/unit/sfu
SFU_SOURCES := rtl/ge_pkg.sv rtl/ge_sfu_table.sv rtl/ge_sfu_prepare.sv rtl/ge_sfu_leading_zeros.sv rtl/ge_sfu.sv
SFU_VECTORS := tests/cases/sfu_vectors.hex
SFU_LANES   := 1 2 3

.PHONY: unit-sfu sfu-tables sfu-vectors sfu-bounds

# Regenerate the committed ROM and vectors
sfu-tables:
	python3 scripts/gen_sfu_tables.py

sfu-vectors:
	python3 scripts/gen_sfu_vectors.py --out $(SFU_VECTORS)

# Build and run the bench for every lane count
unit-sfu: $(SFU_VECTORS)
	@set -e; for lanes in $(SFU_LANES); do \
	  echo "unit-sfu: LANES=$$lanes"; \
	  mkdir -p $(SFU_BUILD)/lanes$$lanes; \
	  verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module ge_sfu_tb -GLANES=$$lanes \
	    --Mdir $(SFU_BUILD)/lanes$$lanes -o ge_sfu_tb $(SFU_SOURCES) tb/unit/ge_sfu_tb.sv > $(SFU_BUILD)/lanes$$lanes.build.log 2>&1 \
	    || { cat $(SFU_BUILD)/lanes$$lanes.build.log; exit 1; }; \
	  $(SFU_BUILD)/lanes$$lanes/ge_sfu_tb +vectors=$(SFU_VECTORS); \
	done

# Measure the reference model's error bounds over the ranges that decide them
SFU_BOUNDS_MODE ?= rsqrt,log2,exp2
sfu-bounds:
	WORKERS=8 python3 scripts/sfu_error_bounds.py $(SFU_BOUNDS_MODE)
