# ============================================================================
# gds.mk
# Block GDS stream and metal fill
# ============================================================================

GDS_PLATFORM   := $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_SRAM       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
GDS_MACROS     := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist \
                  RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

STREAM_TECH    := $(GDS_PLATFORM)/sg13g2.lyt
STREAM_MAP     := $(GDS_PLATFORM)/sg13g2.map
STREAM_LEFS    := $(GDS_PLATFORM)/lef/sg13g2_tech.lef $(GDS_PLATFORM)/lef/sg13g2_stdcell.lef \
                  $(foreach m,$(GDS_MACROS),$(GDS_SRAM)/lef/$(m).lef)
STREAM_LAYOUTS := $(GDS_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach m,$(GDS_MACROS),$(GDS_SRAM)/gds/$(m).gds)

FILL_THREADS   := 4
DENSITY_DIR    := $(FLOW_BUILD)/density
PYTHON_EXE     ?= python3

gds_empty      :=
gds_space      := $(gds_empty) $(gds_empty)
gds_path_list   = $(subst $(gds_space),:,$(strip $(1)))

# ============================================================================
# Stream
# ============================================================================

$(STAMPS)/stream.hash: $(FLOW_BUILD)/final.def flow_force
	$(call content_stamp,$(FLOW_BUILD)/final.def $(FLOW_DIR)/stream_gds.py $(STREAM_TECH) $(STREAM_MAP) $(STREAM_LEFS) $(STREAM_LAYOUTS))

# Both steps write a partial file and rename it on success, so that a crash
# never leaves a GDS that make would take as up to date.
$(FLOW_BUILD)/stream.gds: $(STAMPS)/stream.hash
	@mkdir -p $(LOGS)
	@rm -f $@ $@.partial
	@echo "flow: stream"
	@klayout -zz -rd def_file=$(FLOW_BUILD)/final.def -rd top_cell=tdec \
	  -rd tech_file=$(STREAM_TECH) -rd layer_map=$(STREAM_MAP) \
	  -rd lefs=$(call gds_path_list,$(STREAM_LEFS)) -rd cell_layouts=$(call gds_path_list,$(STREAM_LAYOUTS)) \
	  -rd output_file=$@.partial -r $(FLOW_DIR)/stream_gds.py > $(LOGS)/stream.log 2>&1 \
	  || { tail -n 25 $(LOGS)/stream.log; echo "flow: stream failed, see $(LOGS)/stream.log"; exit 1; }
	@mv $@.partial $@
	@grep -E "^stream:" $(LOGS)/stream.log

# ============================================================================
# Fill
# ============================================================================

$(STAMPS)/fill.hash: $(FLOW_BUILD)/stream.gds flow_force
	$(call content_stamp,$(STAMPS)/stream.hash $(FLOW_DIR)/metal_fill.py,$(FILL_THREADS))

$(FLOW_BUILD)/final.gds: $(STAMPS)/fill.hash
	@mkdir -p $(LOGS)
	@rm -f $@ $@.partial
	@echo "flow: fill"
	@klayout -zz -rd input_file=$(FLOW_BUILD)/stream.gds -rd top_cell=tdec -rd threads=$(FILL_THREADS) \
	  -rd output_file=$@.partial -r $(FLOW_DIR)/metal_fill.py > $(LOGS)/fill.log 2>&1 \
	  || { tail -n 25 $(LOGS)/fill.log; echo "flow: fill failed, see $(LOGS)/fill.log"; exit 1; }
	@mv $@.partial $@
	@grep -E "^fill:" $(LOGS)/fill.log

# ============================================================================
# Density
# ============================================================================

# The kit's deck takes its thread count from --density_thr and would use
# every core of the machine without it.
gds-density: $(FLOW_BUILD)/final.gds
	@mkdir -p $(LOGS)
	@rm -rf $(DENSITY_DIR)
	@echo "flow: density"
	@$(PYTHON_EXE) $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$(FLOW_BUILD)/final.gds \
	  --topcell=tdec --density_only --mp=1 --density_thr=$(FILL_THREADS) --run_dir=$(DENSITY_DIR) \
	  > $(LOGS)/density.log 2>&1 \
	  || { grep -a "Density %\|Violated" $(LOGS)/density.log; echo "flow: density failed, see $(LOGS)/density.log"; exit 1; }
	@test "$$(grep -ac 'Density %' $(LOGS)/density.log)" -ge 10 \
	  || { echo "flow: density table missing, see $(LOGS)/density.log"; exit 1; }
	@grep -a "Density %" $(LOGS)/density.log | sed 's/.*: //'

# ============================================================================
# Targets
# ============================================================================

.PHONY: gds gds-density

gds: $(FLOW_BUILD)/final.gds
