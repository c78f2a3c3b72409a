# ============================================================================
# eco.mk
# Release 1.2 build: patched copy, ECO layout, views and checks
# ============================================================================

SHELL       := /bin/bash
PYTHON      ?= python3
PYTHON_EXE  ?= python3
NUM_CORES   ?= 8

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(PROJECT_DIR)/flow
ECO_SCRIPTS := $(PROJECT_DIR)/eco

# Release 1.1 as make builds it, and the release 1.2 build beside it
START_BUILD := $(PROJECT_DIR)/build/flow/tdec
ECO_DIR     := $(PROJECT_DIR)/build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_WORK    := $(ECO_DIR)/layout
FLOW_BUILD  := $(ECO_DIR)/flow/tdec
STAMPS      := $(FLOW_BUILD)/stamps
LOGS        := $(FLOW_BUILD)/logs

FUNC_SDC    := $(PROJECT_DIR)/constraints/tdec_func.sdc
SHIFT_SDC   := $(PROJECT_DIR)/constraints/tdec_shift.sdc

# The same thread count as every stage of release 1.1, since the ECO route
# repeats byte for byte only at a fixed count
FLOW_THREADS ?= 7
OPENROAD     := openroad -exit -no_init -threads $(FLOW_THREADS)
ECO_ENV      := PROJECT_DIR=$(PROJECT_DIR) ECO_BUILD=$(ECO_WORK) FLOW_BUILD=$(FLOW_BUILD) \
                ECO_START=$(START_BUILD)/final.odb ECO_THREADS=$(FLOW_THREADS)

ECO_PATCHES := $(ECO_SCRIPTS)/rtl.patch $(ECO_SCRIPTS)/bench.patch $(ECO_SCRIPTS)/checks.patch
COPIED      := rtl tb model tests scripts constraints design.json

.PHONY: all src synth layout gds views flow_force

all: layout gds views

flow_force:

define content_stamp
	@mkdir -p $(STAMPS)
	@{ echo '$(2)'; sha256sum $(1) | cut -d' ' -f1; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

# ============================================================================
# Patched copy
# ============================================================================

# The copy holds the frozen sources with the patches applied, and keeps the
# project's layout, so that its own scripts find their files. Sign-off reads
# a second description whose paths start at the project's root.
COPIED_FILES = $(shell cd $(PROJECT_DIR) && find $(COPIED) -type f | sort)

$(STAMPS)/src.hash: flow_force
	$(call content_stamp,$(ECO_PATCHES) $(addprefix $(PROJECT_DIR)/,$(COPIED_FILES)),copy)

$(ECO_DIR)/design.json: $(STAMPS)/src.hash
	@echo "eco: patched copy"
	@rm -rf $(ECO_SRC) $@
	@mkdir -p $(ECO_SRC)
	@cd $(PROJECT_DIR) && cp -r --parents $(COPIED) $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch --forward < $$patch \
	    || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@$(PYTHON) $(ECO_SCRIPTS)/design_paths.py $(ECO_SRC)/design.json build/eco/src > $@.partial
	@mv $@.partial $@

src: $(ECO_DIR)/design.json

ECO_RTL = $(addprefix $(ECO_SRC)/,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/design.json))

# ============================================================================
# Synthesis of the patched copy
# ============================================================================

# The release flow's synthesis with the copy's RTL, for equivalence only
synth: $(ECO_DIR)/design.json
	@$(MAKE) --no-print-directory -C $(PROJECT_DIR) -f Makefile synth FLOW_BUILD=$(FLOW_BUILD) RTL_FILES="$(ECO_RTL)"

# ============================================================================
# ECO layout
# ============================================================================

ECO_LAYOUT_SCRIPTS := $(ECO_SCRIPTS)/patch_netlist.tcl $(ECO_SCRIPTS)/held_route.py $(ECO_SCRIPTS)/held_route_session.py $(ECO_SCRIPTS)/copy_wires.py \
                      $(ECO_SCRIPTS)/eco_final.tcl $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/checks.tcl $(FLOW_DIR)/diodes.tcl

$(STAMPS)/layout.hash: $(START_BUILD)/final.odb flow_force
	$(call content_stamp,$(START_BUILD)/final.odb $(ECO_LAYOUT_SCRIPTS),threads $(FLOW_THREADS))

# Four sessions: the netlist patch on release 1.1's database, the held route
# from its DEF in rounds, the new wires copied into the patched database and
# the final database with its checks
$(FLOW_BUILD)/final.odb: $(STAMPS)/layout.hash
	@mkdir -p $(LOGS) $(ECO_WORK)/reports $(FLOW_BUILD)/reports
	@rm -f $@
	@echo "eco: patch"
	@$(ECO_ENV) $(OPENROAD) $(ECO_SCRIPTS)/patch_netlist.tcl > $(LOGS)/eco_patch.log 2>&1 \
	  || { tail -n 25 $(LOGS)/eco_patch.log; echo "eco: patch failed, see $(LOGS)/eco_patch.log"; exit 1; }
	@grep -E "^patch:" $(LOGS)/eco_patch.log
	@echo "eco: held route"
	@$(ECO_ENV) $(PYTHON) $(ECO_SCRIPTS)/held_route.py > $(LOGS)/eco_route.log 2>&1 \
	  || { tail -n 25 $(LOGS)/eco_route.log; echo "eco: held route failed, see $(LOGS)/eco_route.log"; exit 1; }
	@grep -E "^held route:" $(LOGS)/eco_route.log
	@$(ECO_ENV) openroad -exit -no_init -threads $(FLOW_THREADS) -python $(ECO_SCRIPTS)/copy_wires.py > $(LOGS)/eco_copy.log 2>&1 \
	  || { tail -n 25 $(LOGS)/eco_copy.log; echo "eco: copy failed, see $(LOGS)/eco_copy.log"; exit 1; }
	@grep -E "^copy wires:" $(LOGS)/eco_copy.log
	@echo "eco: final"
	@$(ECO_ENV) $(OPENROAD) $(ECO_SCRIPTS)/eco_final.tcl > $(LOGS)/eco_final.log 2>&1 \
	  || { tail -n 25 $(LOGS)/eco_final.log; echo "eco: final failed, see $(LOGS)/eco_final.log"; exit 1; }
	@cp $(START_BUILD)/scan_chains.txt $(FLOW_BUILD)/scan_chains.txt
	@grep -E "^eco:" $(LOGS)/eco_final.log

$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.spef $(FLOW_BUILD)/scan_chains.txt \
  $(ECO_WORK)/patched_registers.txt: $(FLOW_BUILD)/final.odb

layout: $(FLOW_BUILD)/final.odb

# ============================================================================
# GDS and views
# ============================================================================

include $(FLOW_DIR)/gds.mk
include $(FLOW_DIR)/views.mk

# ============================================================================
# Own checks of the release 1.2 build
# ============================================================================

# The checks of the release build run on the ECO database, each from the
# patched copy's scripts, with the cause runs of the bench on the netlist
ECO_CONFIG     := signoff/tdec_eco.toml
ECO_SIGNOFF    := $(PROJECT_DIR)/build/signoff/tdec_eco
SIGNOFF_REPORT := $(ECO_SIGNOFF)/report.json
OWN_CHECKS     := spares-check decap-check scan-shift reset-final idle-final bist-fault-final cause-final view-checks \
                  lef-compare timing-table antenna-gds
OWN_LOGS       := $(PROJECT_DIR)/build/own-eco
CHECK_DIR      := $(ECO_DIR)/checks

.PHONY: spares-check decap-check scan-shift reset-final idle-final bist-fault-final cause-final lef-compare timing-table \
        antenna-gds own-checks signoff

# Antenna ratios on the patched GDS, as in the release build
antenna-gds: $(FLOW_BUILD)/final.gds
	@ANTENNA_THREADS=4 bash $(PROJECT_DIR)/scripts/antenna_gds.sh $(FLOW_BUILD)/final.gds tdec $(CHECK_DIR)/antenna

spares-check: $(FLOW_BUILD)/final.odb
	@FLOW_BUILD=$(FLOW_BUILD) SPARES_ODB=$(FLOW_BUILD)/final.odb $(OPENROAD) $(PROJECT_DIR)/scripts/check_spares.tcl

decap-check: $(FLOW_BUILD)/final.odb
	@FLOW_BUILD=$(FLOW_BUILD) DECAP_ODB=$(FLOW_BUILD)/final.odb $(OPENROAD) $(PROJECT_DIR)/scripts/check_decap.tcl

scan-shift: $(FLOW_BUILD)/final.v $(ECO_DIR)/design.json
	SCAN_DIR=$(CHECK_DIR)/scan bash $(ECO_SRC)/scripts/scan_shift.sh $(FLOW_BUILD)/final.v $(FLOW_BUILD)/scan_chains.txt

# The two registers that the patch adds are named by their output nets
RESET_REGISTERS := block_cfg_valid=\core.block_cfg_valid error_cause_low=\core.llr_load.error_cause_low

reset-final: $(FLOW_BUILD)/final.v $(ECO_DIR)/design.json
	RESET_OUT=$(CHECK_DIR)/reset RESET_REGISTERS="$(RESET_REGISTERS)" bash $(ECO_SRC)/scripts/reset_x_check.sh $(FLOW_BUILD)/final.v

idle-final: $(FLOW_BUILD)/final.v $(ECO_DIR)/design.json
	POWER_DIR=$(CHECK_DIR)/power bash $(ECO_SRC)/scripts/idle_power.sh $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.spef

bist-fault-final: $(FLOW_BUILD)/final.v $(ECO_DIR)/design.json
	BIST_FAULT_DIR=$(CHECK_DIR)/bist_fault bash $(ECO_SRC)/tests/bist_fault/bist_fault.sh $(FLOW_BUILD)/final.v

cause-final: $(FLOW_BUILD)/final.v $(ECO_DIR)/design.json
	CAUSE_FINAL_DIR=$(CHECK_DIR)/cause bash $(ECO_SCRIPTS)/cause_final.sh $(ECO_SRC) $(FLOW_BUILD)/final.v

# The abstract must equal release 1.1's committed one below its first line,
# which names the database
RELEASE_LEF := $(PROJECT_DIR)/release/abstracts/tdec.lef

lef-compare: $(VIEWS)/tdec.lef
	@test -s $(RELEASE_LEF) || { echo "FAIL lef-compare: $(RELEASE_LEF) is missing"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@if diff <(tail -n +2 $(RELEASE_LEF)) <(tail -n +2 $(VIEWS)/tdec.lef) > $(CHECK_DIR)/lef.diff; then \
	  echo "PASS lef-compare: $$(wc -l < $(VIEWS)/tdec.lef) lines, equal to release 1.1's below the first"; \
	else \
	  echo "FAIL lef-compare: $$(grep -c '^[<>]' $(CHECK_DIR)/lef.diff) lines differ, see $(CHECK_DIR)/lef.diff"; exit 1; \
	fi

# Worst setup, hold, slew and load of both builds at every corner and mode,
# with the endpoints that the patch changed set apart
TIMING_CORNERS := slow typ fast
TIMING_MODES   := func shift

timing-table: $(TIMING_VIEWS) $(ECO_WORK)/patched_registers.txt
	@mkdir -p $(CHECK_DIR)/timing
	@status=0; \
	for entry in release:$(START_BUILD) eco:$(FLOW_BUILD); do \
	  label=$${entry%%:*}; build=$${entry#*:}; \
	  for corner in $(TIMING_CORNERS); do \
	    for mode in $(TIMING_MODES); do \
	      log=$(CHECK_DIR)/timing/$${label}_$${corner}_$$mode.log; \
	      PROJECT_DIR=$(PROJECT_DIR) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) TIMING_BUILD=$$build \
	        TIMING_CORNER=$$corner TIMING_MODE=$$mode TIMING_PATCHED=$(ECO_WORK)/patched_registers.txt \
	        $(OPENROAD) $(ECO_SCRIPTS)/compare_timing.tcl > $$log 2>&1 || { echo "FAIL timing-table: see $$log"; status=1; continue; }; \
	      grep -q "^timing:" $$log || { echo "FAIL timing-table: no figures in $$log"; status=1; continue; }; \
	      echo "$$label $$(grep '^timing:' $$log)"; \
	    done; \
	  done; \
	done; \
	exit $$status

# Each check runs to its verdict, as in the release build
own-checks: $(FLOW_BUILD)/final.odb
	@mkdir -p $(OWN_LOGS)
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(ECO_SCRIPTS)/eco.mk $$check > $(OWN_LOGS)/$$check.log 2>&1; then \
	    echo "PASS  eco $$check"; \
	  elif grep -q "^eco-$$check " $(PROJECT_DIR)/signoff/pending 2>/dev/null; then \
	    echo "OPEN  eco $$check, see $(OWN_LOGS)/$$check.log"; \
	  else \
	    echo "FAIL  eco $$check, see $(OWN_LOGS)/$$check.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# ============================================================================
# Sign-off
# ============================================================================

# The sign-off command reads the synthesized copy, the ECO database and GDS
# and release 1.1's database as the frozen start. It and the own checks run
# side by side, each to its verdict.
OWN_MAKE = $(MAKE)
signoff: synth layout gds views
	@mkdir -p $(OWN_LOGS)
	@cd $(PROJECT_DIR) && signoff run $(ECO_CONFIG) -j $(NUM_CORES) --out $(ECO_SIGNOFF) $(SIGNOFF_FLAGS) > $(OWN_LOGS)/signoff.log 2>&1 & command=$$!; \
	$(OWN_MAKE) --no-print-directory -f $(ECO_SCRIPTS)/eco.mk own-checks; own=$$?; \
	wait $$command; run=$$?; \
	grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF" $(OWN_LOGS)/signoff.log; \
	test $$own -eq 0 -a $$run -eq 0
