# ============================================================================
# Makefile
# Faille-TDEC build, test and sign-off entry points
# ============================================================================

SHELL        := /bin/bash
PYTHON       ?= python3
CONFIG       := signoff/tdec.toml
NUM_CORES    ?= 8

.PHONY: all cases test ci bench mutants early floorplan-check signoff views clean

all: views

# ----------------------------------------------------------------------------
# Reference model and test vectors
# ----------------------------------------------------------------------------

cases:
	$(PYTHON) model/gen_cases.py

# ----------------------------------------------------------------------------
# Functional sign-off groups
# ----------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff-bench

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff-mutants

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

-include flow/flow.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: bench early floorplan-check

test: ci

clean:
	rm -rf build/*
