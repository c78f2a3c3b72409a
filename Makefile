# ============================================================================
# Makefile
# Faille-TDEC build, test and sign-off entry points
# ============================================================================

SHELL        := /bin/bash
PYTHON       ?= python3
CONFIG       := signoff/tdec.toml
NUM_CORES    ?= 8

.PHONY: all cases model-test unit bench mutants coverage formal bist-fault reset-check idle-power census scan-shift reset-final idle-final bist-fault-final antenna-gds antenna-gds-cases own-checks ci test signoff views clean
.PHONY: eco eco-src eco-bench eco-signoff eco-release-check eco-release-files

all: gds views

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
	UNIT_OUT=$(CURDIR)/build/unit bash tests/unit/run_infra.sh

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
# Mutant proofs and the macro fault run
# ----------------------------------------------------------------------------

# Each listed survivor of the draw at W = 10 is proved equal to the RTL at
# its harness, and a mutant left without a proof fails the target. Each
# check patch changes what its harness's readers must see, so the proof
# script must find a counterexample for it (exit 1); a proof or no verdict
# fails the target.
FORMAL_MUTANTS ?= w10_w4 w10_w4s w10_w14 w10_q19_lane0 w10_q19_lane1 w10_w20
FORMAL_CHECKS  ?= w10_r4 w10_b4 w10_b4s w10_b14 w10_b19 w10_b20 bist_we

formal:
	@status=0; \
	for mutant in $(FORMAL_MUTANTS); do \
	  bash formal/prove_mutant.sh $$mutant || status=1; \
	done; \
	for check in $(FORMAL_CHECKS); do \
	  bash formal/prove_mutant.sh $$check; result=$$?; \
	  if [ $$result -ne 1 ]; then echo "formal: check $$check was not seen"; status=1; fi; \
	done; \
	exit $$status

bist-fault:
	bash tests/bist_fault/bist_fault.sh

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Four-state simulation of the RTL, or of NETLIST when it is given
reset-check:
	bash scripts/reset_x_check.sh $(NETLIST)

# Idle against busy standard-cell power of NETLIST, with SPEF when it is given
idle-power:
	bash scripts/idle_power.sh $(NETLIST) $(SPEF)

# Register groups by clock and enable, read before flop mapping
census:
	$(PYTHON) scripts/register_census.py

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

include flow/flow.mk

# ----------------------------------------------------------------------------
# Own checks of the final layout
# ----------------------------------------------------------------------------

FINAL       := $(FLOW_BUILD)
OWN_CHECKS  := floorplan-check spares-check decap-check scan-shift reset-final idle-final bist-fault-final view-checks antenna-gds
OWN_LOGS    := build/own

scan-shift: $(FINAL)/final.v
	bash scripts/scan_shift.sh $(FINAL)/final.v $(FINAL)/scan_chains.txt

reset-final: $(FINAL)/final.v
	RESET_OUT=$(CURDIR)/build/reset/final bash scripts/reset_x_check.sh $(FINAL)/final.v

idle-final: $(FINAL)/final.v
	POWER_DIR=$(CURDIR)/build/power/final bash scripts/idle_power.sh $(FINAL)/final.v $(FINAL)/final.spef

bist-fault-final: $(FINAL)/final.v
	BIST_FAULT_DIR=$(CURDIR)/build/bist_fault/final bash tests/bist_fault/bist_fault.sh $(FINAL)/final.v

# Antenna ratios on the final GDS with the metal and gates inside the
# macros, a diode counting only from the metal that joins it (about half an
# hour on four threads)
antenna-gds: $(FINAL)/final.gds
	ANTENNA_THREADS=4 bash scripts/antenna_gds.sh $(FINAL)/final.gds tdec $(CURDIR)/build/antenna/final

# The same check on three small layouts, two of which it must fail
antenna-gds-cases:
	bash tests/cases/antenna/run_cases.sh $(CURDIR)/build/antenna/cases

# Each own check runs to its verdict, and one that fails counts as open only
# where signoff/pending lists it under its own name
own-checks: $(FINAL)/final.odb
	@mkdir -p $(OWN_LOGS)
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(OWN_LOGS)/$$check.log 2>&1; then \
	    echo "PASS  $$check"; \
	  elif grep -q "^$$check " signoff/pending 2>/dev/null; then \
	    echo "OPEN  $$check, see $(OWN_LOGS)/$$check.log"; \
	  else \
	    echo "FAIL  $$check, see $(OWN_LOGS)/$$check.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Whole sign-off and hand-off views
# ----------------------------------------------------------------------------

# The sign-off command and the own checks run side by side on the final
# database and GDS, and each ends with its verdict. SIGNOFF_FLAGS=--record
# writes runs/signoff.csv from the run.
# The own checks are made through OWN_MAKE, which names make indirectly, so
# that a dry run (make -n signoff) does not start the sign-off command.
# Release 1.1 is signed off first, then release 1.2 on its own build, each
# with its own folder and record rows, and the target fails if either fails.
OWN_MAKE = $(MAKE)
signoff: $(FINAL)/final.odb $(FINAL)/final.gds views
	@mkdir -p $(OWN_LOGS)
	@signoff run $(CONFIG) -j $(NUM_CORES) --out build/signoff/tdec $(SIGNOFF_FLAGS) > $(OWN_LOGS)/signoff.log 2>&1 & command=$$!; \
	$(OWN_MAKE) --no-print-directory own-checks; own=$$?; \
	wait $$command; run=$$?; \
	grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF" $(OWN_LOGS)/signoff.log; \
	$(OWN_MAKE) --no-print-directory eco-signoff; eco=$$?; \
	test $$own -eq 0 -a $$run -eq 0 -a $$eco -eq 0

# ----------------------------------------------------------------------------
# Release files
# ----------------------------------------------------------------------------

# The released layout and views, by sha256, and the released abstracts that
# chip integration reads (LEF and the Liberty of each corner). The sign-off
# command compares the abstracts with a rebuild ([[rebuilt]] in
# signoff/tdec.toml); release-check compares every file of the list.
RELEASE_DIR   := release
RELEASE_FILES := final.odb final.gds final.def final.v final.spef \
                 $(addprefix views/,tdec.lef tdec.v tdec_pg.v tdec.cdl tdec.gds spare_map.txt \
                   $(foreach corner,slow typ fast,tdec_$(corner).lib tdec_$(corner).spef) \
                   $(foreach mode,func shift,$(foreach corner,slow typ fast,tdec_$(mode)_$(corner).sdc)))

.PHONY: release-check release-files

# Fails on a missing or different file
release-check: $(FINAL)/final.odb $(FINAL)/final.gds views
	cd $(FINAL) && sha256sum --strict -c $(CURDIR)/$(RELEASE_DIR)/tdec.sha256

# Writes the list and the abstracts from this build, for a release commit
release-files: $(FINAL)/final.odb $(FINAL)/final.gds views
	@mkdir -p $(RELEASE_DIR)/abstracts
	cd $(FINAL) && sha256sum $(RELEASE_FILES) > $(CURDIR)/$(RELEASE_DIR)/tdec.sha256
	cp $(FINAL)/views/tdec.lef $(foreach corner,slow typ fast,$(FINAL)/views/tdec_$(corner).lib) $(RELEASE_DIR)/abstracts/

# ----------------------------------------------------------------------------
# Release 1.2: metal-only ECO of release 1.1
# ----------------------------------------------------------------------------

# The patches in eco/ apply to a copy of the sources in build/eco/src, and
# eco/eco.mk builds release 1.2 from release 1.1's final database
ECO_MAKE       = $(MAKE) --no-print-directory -f eco/eco.mk NUM_CORES=$(NUM_CORES)
ECO_CONFIG    := signoff/tdec_eco.toml
ECO_FINAL     := build/eco/flow/tdec
ECO_RELEASE   := $(RELEASE_DIR)/1.2

eco-src:
	@$(ECO_MAKE) src

eco: $(FINAL)/final.odb
	@$(ECO_MAKE) all

# The patched copy's bench alone, for continuous integration
eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out build/signoff-eco-bench

eco-signoff: $(FINAL)/final.odb
	@$(ECO_MAKE) signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"

eco-release-check: eco
	cd $(ECO_FINAL) && sha256sum --strict -c $(CURDIR)/$(ECO_RELEASE)/tdec.sha256

eco-release-files: eco
	@mkdir -p $(ECO_RELEASE)/abstracts
	cd $(ECO_FINAL) && sha256sum $(RELEASE_FILES) > $(CURDIR)/$(ECO_RELEASE)/tdec.sha256
	cp $(ECO_FINAL)/views/tdec.lef $(foreach corner,slow typ fast,$(ECO_FINAL)/views/tdec_$(corner).lib) $(ECO_RELEASE)/abstracts/

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: bench mutants coverage reset-check early floorplan-check eco-bench antenna-gds-cases

test: ci

clean:
	rm -rf build/*
