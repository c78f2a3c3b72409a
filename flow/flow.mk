# ============================================================================
# flow.mk
# Synthesis and physical stages with content stamps
# ============================================================================

FLOW_PREVIOUS_GOAL := $(.DEFAULT_GOAL)

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

FLOW_BUILD  ?= $(PROJECT_DIR)/build/flow/tdec
ifndef RTL_FILES
RTL_FILES   := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
endif
FUNC_SDC    ?= $(PROJECT_DIR)/constraints/tdec_func.sdc
SHIFT_SDC   ?= $(PROJECT_DIR)/constraints/tdec_shift.sdc
NUM_CORES   ?= 4

# Every stage runs on this many threads, whatever NUM_CORES says, since a
# release is a build that repeats byte for byte and that was shown only at
# one thread count (runs/34). NUM_CORES sets the sign-off command's and the
# own checks' parallel jobs.
FLOW_THREADS ?= 7

ORFS_HOME   := $(FLOW_BUILD)/orfs
ORFS_ARGS   := DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(ORFS_HOME) NUM_CORES=$(FLOW_THREADS) \
               VERILOG_FILES="$(RTL_FILES)" SDC_FILE=$(FUNC_SDC)
SYNTH_ODB   := $(ORFS_HOME)/results/ihp-sg13g2/tdec/base/1_synth.odb
SYNTH_V     := $(ORFS_HOME)/results/ihp-sg13g2/tdec/base/1_2_yosys.v

STAMPS      := $(FLOW_BUILD)/stamps
LOGS        := $(FLOW_BUILD)/logs
STAGE_ENV   := FLOW_BUILD=$(FLOW_BUILD) SYNTH_ODB=$(SYNTH_ODB) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) NUM_CORES=$(FLOW_THREADS)
OPENROAD    := openroad -exit -no_init -threads $(FLOW_THREADS)

STAGE_TCL   := $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/checks.tcl $(FLOW_DIR)/reports.tcl $(FLOW_DIR)/rows.tcl $(FLOW_DIR)/repair.tcl \
               $(FLOW_DIR)/timing.tcl $(FLOW_DIR)/capture.tcl $(FLOW_DIR)/legalize_session.tcl \
               $(FLOW_DIR)/clock_slew_session.tcl

# ============================================================================
# Content stamps
# ============================================================================

# A stamp holds the hash of its stage's inputs and is rewritten only when the
# hash changes, so a stage reruns on new content and never on a new date.
define content_stamp
	@mkdir -p $(STAMPS)
	@{ echo '$(2)'; sha256sum $(1) | cut -d' ' -f1; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

# A stage writes its log, and its database only when every command passed
define run_stage
	@mkdir -p $(LOGS)
	@rm -f $@
	@echo "flow: $(1)"
	@$(STAGE_ENV) $(OPENROAD) $(FLOW_DIR)/$(1).tcl > $(LOGS)/$(1).log 2>&1 \
	  || { tail -n 25 $(LOGS)/$(1).log; echo "flow: $(1) failed, see $(LOGS)/$(1).log"; exit 1; }
endef

.PHONY: flow_force
flow_force:

# ============================================================================
# Synthesis
# ============================================================================

$(STAMPS)/synth.hash: flow_force
	$(call content_stamp,$(RTL_FILES) $(FUNC_SDC) $(FLOW_DIR)/config.mk,$(notdir $(RTL_FILES)) $(SYNTH_ARGS) threads $(FLOW_THREADS))

$(SYNTH_ODB): $(STAMPS)/synth.hash
	@mkdir -p $(LOGS)
	@echo "flow: synth"
	@$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_ARGS) clean_synth > $(LOGS)/synth.log 2>&1
	@$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_ARGS) synth >> $(LOGS)/synth.log 2>&1 \
	  || { tail -n 25 $(LOGS)/synth.log; echo "flow: synth failed, see $(LOGS)/synth.log"; exit 1; }
	@cp $(SYNTH_V) $(FLOW_BUILD)/1_synth.v
	@grep -E "cells$$|Chip area" $(ORFS_HOME)/reports/ihp-sg13g2/tdec/base/synth_stat.txt

# ============================================================================
# Physical stages
# ============================================================================

$(STAMPS)/floorplan.hash: $(SYNTH_ODB) flow_force
	$(call content_stamp,$(SYNTH_V) $(FUNC_SDC) $(FLOW_DIR)/floorplan.tcl $(STAGE_TCL),threads $(FLOW_THREADS))

$(FLOW_BUILD)/floorplan.odb: $(STAMPS)/floorplan.hash
	$(call run_stage,floorplan)

$(STAMPS)/pdn.hash: $(FLOW_BUILD)/floorplan.odb flow_force
	$(call content_stamp,$(STAMPS)/floorplan.hash $(FLOW_DIR)/pdn.tcl $(STAGE_TCL))

$(FLOW_BUILD)/pdn.odb: $(STAMPS)/pdn.hash
	$(call run_stage,pdn)

$(STAMPS)/place.hash: $(FLOW_BUILD)/pdn.odb flow_force
	$(call content_stamp,$(STAMPS)/pdn.hash $(FUNC_SDC) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/diodes.tcl $(STAGE_TCL))

$(FLOW_BUILD)/place.odb: $(STAMPS)/place.hash
	$(call run_stage,place)
	@cat $(FLOW_BUILD)/reports/place_summary.rpt

$(STAMPS)/spares.hash: $(FLOW_BUILD)/place.odb flow_force
	$(call content_stamp,$(STAMPS)/place.hash $(FLOW_DIR)/spares.tcl $(STAGE_TCL))

$(FLOW_BUILD)/spares.odb: $(STAMPS)/spares.hash
	$(call run_stage,spares)
	@cat $(FLOW_BUILD)/reports/spares_summary.rpt

$(STAMPS)/scan.hash: $(FLOW_BUILD)/spares.odb flow_force
	$(call content_stamp,$(STAMPS)/spares.hash $(FUNC_SDC) $(FLOW_DIR)/scan.tcl $(STAGE_TCL))

$(FLOW_BUILD)/scan.odb: $(STAMPS)/scan.hash
	$(call run_stage,scan)
	@cat $(FLOW_BUILD)/reports/scan_summary.rpt

$(FLOW_BUILD)/scan_chains.txt: $(FLOW_BUILD)/scan.odb

$(STAMPS)/cts.hash: $(FLOW_BUILD)/scan.odb flow_force
	$(call content_stamp,$(STAMPS)/scan.hash $(FUNC_SDC) $(FLOW_DIR)/cts.tcl $(STAGE_TCL))

$(FLOW_BUILD)/cts.odb: $(STAMPS)/cts.hash
	$(call run_stage,cts)
	@cat $(FLOW_BUILD)/reports/cts_summary.rpt

$(STAMPS)/groute.hash: $(FLOW_BUILD)/cts.odb flow_force
	$(call content_stamp,$(STAMPS)/cts.hash $(FUNC_SDC) $(FLOW_DIR)/groute.tcl $(FLOW_DIR)/diodes.tcl $(STAGE_TCL))

# Global routing stops on overflow, before the detailed router starts
$(FLOW_BUILD)/global_route.odb: $(STAMPS)/groute.hash
	$(call run_stage,groute)
	@cat $(FLOW_BUILD)/reports/global_route_repaired_summary.rpt

$(STAMPS)/decap.hash: $(FLOW_BUILD)/global_route.odb flow_force
	$(call content_stamp,$(STAMPS)/groute.hash $(FLOW_DIR)/decap.tcl $(STAGE_TCL))

$(FLOW_BUILD)/decap.odb: $(STAMPS)/decap.hash
	$(call run_stage,decap)
	@cat $(FLOW_BUILD)/reports/decap_summary.rpt

$(STAMPS)/droute.hash: $(FLOW_BUILD)/decap.odb flow_force
	$(call content_stamp,$(STAMPS)/decap.hash $(FUNC_SDC) $(FLOW_DIR)/droute.tcl $(FLOW_DIR)/diodes.tcl $(STAGE_TCL))

# Detailed routing takes most of an hour on eight threads
$(FLOW_BUILD)/route.odb: $(STAMPS)/droute.hash
	$(call run_stage,droute)
	@grep -E "^route:" $(LOGS)/droute.log
	@cat $(FLOW_BUILD)/reports/route_summary.rpt

# ECO rounds until one does not improve, each on the extracted parasitics
# of the best database so far
$(STAMPS)/eco.hash: $(FLOW_BUILD)/route.odb flow_force
	$(call content_stamp,$(STAMPS)/droute.hash $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_place.tcl $(FLOW_DIR)/eco_rounds.tcl $(FLOW_DIR)/diodes.tcl $(STAGE_TCL))

$(FLOW_BUILD)/eco.odb: $(STAMPS)/eco.hash
	@mkdir -p $(LOGS)
	@rm -f $@
	@echo "flow: eco"
	@$(STAGE_ENV) openroad -exit -no_init $(FLOW_DIR)/eco_rounds.tcl > $(LOGS)/eco.log 2>&1 \
	  || { tail -n 25 $(LOGS)/eco.log; echo "flow: eco failed, see $(LOGS)/eco.log"; exit 1; }
	@grep -E "^eco:" $(LOGS)/eco.log
	@cat $(FLOW_BUILD)/reports/eco_modes.rpt
	@# The stage copies the best round's database, date included, so it is
	@# dated now, or make would run the stage again when the routed database
	@# is the best
	@touch $@

$(STAMPS)/final.hash: $(FLOW_BUILD)/eco.odb flow_force
	$(call content_stamp,$(STAMPS)/eco.hash $(FLOW_DIR)/final.tcl $(FLOW_DIR)/diodes.tcl $(STAGE_TCL))

$(FLOW_BUILD)/final.odb: $(STAMPS)/final.hash
	$(call run_stage,final)
	@cat $(FLOW_BUILD)/reports/final_summary.rpt

$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.spef: $(FLOW_BUILD)/final.odb

flow_empty  :=
flow_space  := $(flow_empty) $(flow_empty)
SRAM_VIEWS  := $(foreach m,2P_1024x32 1P_1024x64 1P_64x64 1P_256x48,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/VIEW/RM_IHPSG13_$(m)_c2_bm_bist.VIEW)
IMAGE_LEFS  := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
               $(subst VIEW,lef,$(SRAM_VIEWS))
IMAGE_GDS   := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds $(subst VIEW,gds,$(SRAM_VIEWS))

$(FLOW_BUILD)/%.png: $(FLOW_BUILD)/%.odb $(FLOW_DIR)/layout_image.py
	@echo "flow: image"
	@klayout -zz -rd def_file=$(FLOW_BUILD)/$*.def -rd image_file=$@ \
	  -rd layer_properties=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  -rd lefs=$(subst $(flow_space),:,$(strip $(IMAGE_LEFS))) \
	  -rd cell_layouts=$(subst $(flow_space),:,$(strip $(IMAGE_GDS))) -r $(FLOW_DIR)/layout_image.py > $(LOGS)/image_$*.log 2>&1 \
	  || { tail -n 25 $(LOGS)/image_$*.log; exit 1; }
	@test -s $@
	@echo "flow: $@"

# ============================================================================
# Targets
# ============================================================================

.PHONY: synth floorplan pdn place spares scan cts groute decap route eco final spares-check decap-check layout_image floorplan-check early

synth:         $(SYNTH_ODB)
floorplan:     $(FLOW_BUILD)/floorplan.odb
pdn:           $(FLOW_BUILD)/pdn.odb
place:         $(FLOW_BUILD)/place.odb
scan:          $(FLOW_BUILD)/scan.odb
cts:           $(FLOW_BUILD)/cts.odb
groute:        $(FLOW_BUILD)/global_route.odb
decap:         $(FLOW_BUILD)/decap.odb
route:         $(FLOW_BUILD)/route.odb
eco:           $(FLOW_BUILD)/eco.odb
final:         $(FLOW_BUILD)/final.odb
layout_image:  $(FLOW_BUILD)/place.png $(FLOW_BUILD)/final.png

spares:        $(FLOW_BUILD)/spares.odb

spares-check: $(FLOW_BUILD)/final.odb
	@FLOW_BUILD=$(FLOW_BUILD) SPARES_ODB=$(FLOW_BUILD)/final.odb $(OPENROAD) $(PROJECT_DIR)/scripts/check_spares.tcl

decap-check: $(FLOW_BUILD)/final.odb
	@FLOW_BUILD=$(FLOW_BUILD) DECAP_ODB=$(FLOW_BUILD)/final.odb $(OPENROAD) $(PROJECT_DIR)/scripts/check_decap.tcl

floorplan-check: $(FLOW_BUILD)/place.odb
	@FLOW_BUILD=$(FLOW_BUILD) $(OPENROAD) $(PROJECT_DIR)/scripts/check_floorplan.tcl

early: $(FLOW_BUILD)/place.odb
	cd $(PROJECT_DIR) && signoff run signoff/tdec.toml --early $(FLOW_BUILD)/place.odb --out $(FLOW_BUILD)/early -j $(NUM_CORES)

include $(FLOW_DIR)/gds.mk
include $(FLOW_DIR)/views.mk

.DEFAULT_GOAL := $(FLOW_PREVIOUS_GOAL)
