# Medellin-GE build

SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF := signoff run signoff/medellin_ge.toml
CI_CHECKS ?= lock,design,bench

.PHONY: all ci ci-units ci-signoff ci-mutants ci-coverage signoff
all: ci

-include tb/unit/fma.mk
-include tb/unit/sfu.mk
-include tests/tests.mk
-include tests/checks.mk
-include flow/flow.mk
-include flow/views.mk

# Unit benches and the model's self-test
ci-units: model-test unit-fma unit-sfu

# Function checks of the sign-off command
ci-signoff:
	@echo "ci: signoff --only $(CI_CHECKS)"
	$(SIGNOFF) --only $(CI_CHECKS) --out build/ci-signoff

# Mutants and coverage of the RTL by the testbench's runs, each in a folder of its own so that they
# run beside the bench
ci-mutants:
	@echo "ci: signoff --only mutants"
	$(SIGNOFF) --only mutants --out build/ci-mutants

ci-coverage:
	@echo "ci: signoff --only coverage"
	$(SIGNOFF) --only coverage --out build/ci-coverage

# Everything that CI runs, side by side
ci:
	$(MAKE) --no-print-directory -j5 ci-units ci-signoff ci-mutants ci-coverage ci-flow

# Whole sign-off: the layout to GDS, the sign-off command, the project's own checks and the views
signoff: final
	@status=0; \
	echo "signoff: signoff run, every check"; \
	$(SIGNOFF) --out build/signoff || status=1; \
	echo "signoff: project checks"; \
	$(MAKE) --no-print-directory project-checks || status=1; \
	echo "signoff: hand-off views"; \
	$(MAKE) --no-print-directory -j4 views || status=1; \
	exit $$status
