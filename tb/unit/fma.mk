# Multiply-add unit test

FMA_BUILD   := build/unit/fma
FMA_SOURCES := $(wildcard rtl/ge_fma*.sv)
FMA_VECTORS := tests/cases/fma_vectors.hex

.PHONY: unit-fma fma-vectors

# Regenerate the committed vectors
fma-vectors:
	python3 scripts/gen_fma_vectors.py --out $(FMA_VECTORS)

unit-fma: $(FMA_VECTORS)
	mkdir -p $(FMA_BUILD)
	verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module ge_fma_tb \
	  --Mdir $(FMA_BUILD) -o ge_fma_tb $(FMA_SOURCES) tb/unit/ge_fma_tb.sv
	$(FMA_BUILD)/ge_fma_tb +vectors=$(FMA_VECTORS)
