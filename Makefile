# Medellin-GE build

SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF := signoff run signoff/medellin_ge.toml
SIGNOFF_ECO := signoff run signoff/medellin_ge_eco.toml
CI_CHECKS ?= lock,design,bench

.PHONY: all ci ci-units ci-signoff ci-mutants ci-coverage signoff
all: ci

-include tb/unit/fma.mk
-include tb/unit/sfu.mk
-include tests/tests.mk
-include tests/checks.mk
-include flow/flow.mk
-include flow/views.mk
-include eco/eco.mk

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

# Whole sign-off of both revisions: the base to GDS, its sign-off and checks, then the ECO on the
# base's final database, its sign-off and checks, and the views of both
signoff: final
	@status=0; \
	echo "signoff: base, signoff run, every check"; \
	$(SIGNOFF) --out build/signoff || status=1; \
	echo "signoff: base, project checks"; \
	$(MAKE) --no-print-directory project-checks || status=1; \
	echo "signoff: production-stepping ECO"; \
	if $(MAKE) --no-print-directory eco; then \
	  echo "signoff: ECO, signoff run, every check"; \
	  $(SIGNOFF_ECO) --out build/signoff-eco || status=1; \
	  echo "signoff: ECO, project checks"; \
	  $(MAKE) --no-print-directory project-checks eco-checks CHECK_DB=$(FLOW_WORK)/results/asap7/medellin_ge/eco/6_final.odb \
	    CHECK_SIGNOFF=build/signoff-eco CHECK_WORK=build/checks-eco || status=1; \
	else \
	  echo "signoff: the ECO stage failed"; status=1; \
	fi; \
	echo "signoff: hand-off views"; \
	$(MAKE) --no-print-directory -j2 views || status=1; \
	exit $$status
