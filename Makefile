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

# Unit benches, the model's self-test and the testbench at LANES 3
ci-units: model-test unit-fma unit-sfu bench-lanes3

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

# Whole sign-off of both revisions: the base to GDS; then, side by side, the base's sign-off and
# checks, and the ECO on the base's final database with its sign-off and checks; then the views of
# both. Each side records its failure and the target fails at the end.
.PHONY: signoff-base signoff-eco-revision
signoff: final
	@rm -f build/signoff-failed
	-$(MAKE) --no-print-directory -j2 signoff-base signoff-eco-revision
	@echo "signoff: hand-off views"
	@$(MAKE) --no-print-directory -j2 views || echo views >> build/signoff-failed
	@if [ -s build/signoff-failed ]; then echo "signoff: FAIL in" `cat build/signoff-failed`; exit 1; fi
	@echo "signoff: every step ended without a failure"

signoff-base: final
	@echo "signoff: base, signoff run, every check"
	@$(SIGNOFF) --out build/signoff || echo base-signoff >> build/signoff-failed
	@echo "signoff: base, project checks"
	@$(MAKE) --no-print-directory project-checks || echo base-project-checks >> build/signoff-failed

signoff-eco-revision: final
	@echo "signoff: production-stepping ECO"
	@if $(MAKE) --no-print-directory eco; then \
	  echo "signoff: ECO, signoff run, every check"; \
	  $(SIGNOFF_ECO) --out build/signoff-eco || echo eco-signoff >> build/signoff-failed; \
	  echo "signoff: ECO, project checks"; \
	  $(MAKE) --no-print-directory project-checks eco-checks CHECK_DB=$(FLOW_WORK)/results/asap7/medellin_ge/eco/6_final.odb \
	    CHECK_SIGNOFF=build/signoff-eco CHECK_WORK=build/checks-eco || echo eco-project-checks >> build/signoff-failed; \
	else \
	  echo "signoff: the ECO stage failed"; echo eco-stage >> build/signoff-failed; \
	fi
