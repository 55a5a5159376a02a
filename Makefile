# Medellin-GE build

SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all test bench signoff ci
all: bench

-include tb/unit/fma.mk
-include tb/unit/sfu.mk
-include tests/tests.mk
-include flow/flow.mk
