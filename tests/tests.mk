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
