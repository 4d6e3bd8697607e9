# Gloucester-DBF build

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := build
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/gloucester_dbf.toml

.PHONY: all cases model bench mutants coverage early ci signoff clean

all: place

# Regenerate the bench cases from the reference model
cases:
	$(PYTHON) model/generate_cases.py --output tests/cases

# Run the reference model's own checks
model:
	$(PYTHON) model/check_model.py

# Run the bench on the RTL through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(BUILD)/signoff/coverage

include flow/flow.mk

clean:
	rm -rf $(BUILD)/*
