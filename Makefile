# ==============================================================================
# Makefile : build, test and sign-off of stripe_splitter
# ==============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG   = signoff/stripe_splitter.toml

include flow.mk
-include flow/back.mk

.PHONY: all test ci model cases check-cases bench mutants early lock signoff clean

all: place

# ------------------------------------------------------------------------------
# Reference model and directed cases
# ------------------------------------------------------------------------------

model:
	$(PYTHON) -m unittest discover -s model

cases:
	$(PYTHON) model/make_cases.py

# The committed cases must be exactly what the generator writes.
check-cases:
	rm -rf $(BUILD_DIR)/cases && mkdir -p $(BUILD_DIR)/cases
	CASES_DIR=$(BUILD_DIR)/cases $(PYTHON) model/make_cases.py
	diff -r -x README.rst $(BUILD_DIR)/cases tests/cases

# ------------------------------------------------------------------------------
# Sign-off command
# ------------------------------------------------------------------------------

lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants

early: $(PLACE)
	$(SIGNOFF) run $(CONFIG) --early $(PLACE)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

test: ci

ci:
	bash tests/ci.sh

clean:
	rm -rf $(BUILD_DIR)/*
