# ============================================================================
# Makefile
# Faille-TDEC build, test and sign-off entry points
# ============================================================================

SHELL        := /bin/bash
PYTHON       ?= python3
CONFIG       := signoff/tdec.toml
NUM_CORES    ?= 8

.PHONY: all cases model-test unit bench mutants coverage reset-check idle-power ci test signoff views clean

all: place

# ----------------------------------------------------------------------------
# Reference model and test vectors
# ----------------------------------------------------------------------------

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m model.selftest

# ----------------------------------------------------------------------------
# Unit benches
# ----------------------------------------------------------------------------

unit:
	UNIT_OUT=$(CURDIR)/build/unit bash tests/unit/run_unit.sh
	bash tests/unit/run_core.sh

# ----------------------------------------------------------------------------
# Functional sign-off groups
# ----------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(NUM_CORES) --out build/signoff-bench

mutants:
	signoff run $(CONFIG) --only mutants -j $(NUM_CORES) --out build/signoff-mutants

coverage:
	signoff run $(CONFIG) --only coverage -j $(NUM_CORES) --out build/signoff-coverage

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Four-state simulation of the RTL, or of NETLIST when it is given
reset-check:
	bash scripts/reset_x_check.sh $(NETLIST)

# Idle against busy standard-cell power of NETLIST, with SPEF when it is given
idle-power:
	bash scripts/idle_power.sh $(NETLIST) $(SPEF)

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

include flow/flow.mk

# ----------------------------------------------------------------------------
# Whole sign-off and hand-off views
# ----------------------------------------------------------------------------

# The flow ends at placement, so the full run fails on the missing routed
# database and GDS until the later stages exist.
signoff: place
	signoff run $(CONFIG) -j $(NUM_CORES)

views:
	@echo "views: the hand-off views need the routed database, which the flow does not build yet"
	@exit 1

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: bench mutants reset-check early floorplan-check

test: ci

clean:
	rm -rf build/*
