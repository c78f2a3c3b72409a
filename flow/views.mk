# ============================================================================
# views.mk
# Hand-off views of tdec from the final database
# ============================================================================

VIEWS        := $(FLOW_BUILD)/views
SHIFT_SDC    ?= $(PROJECT_DIR)/constraints/tdec_shift.sdc
VIEWS_ENV    := FLOW_BUILD=$(FLOW_BUILD) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC)

VIEW_CORNERS := slow typ fast
VIEW_MODES   := func shift
LAYOUT_VIEWS := $(addprefix $(VIEWS)/,tdec.lef tdec.v tdec_pg.v tdec.cdl spare_map.txt)
TIMING_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/tdec_$(corner).lib $(VIEWS)/tdec_$(corner).spef)
MODE_VIEWS   := $(foreach mode,$(VIEW_MODES),$(VIEWS)/tdec_$(mode).sdc)

# A session writes its log, and a view that it left missing or empty fails it
define run_views
	@mkdir -p $(LOGS)
	@rm -f $(2)
	@echo "views: $(1)"
	@VIEWS_STEP=$(1) $(VIEWS_ENV) $(OPENROAD) $(FLOW_DIR)/views.tcl > $(LOGS)/views_$(1).log 2>&1 \
	  || { rm -f $(2); tail -n 25 $(LOGS)/views_$(1).log; echo "views: $(1) failed, see $(LOGS)/views_$(1).log"; exit 1; }
	@for view in $(2); do \
	  test -s $$view || { rm -f $(2); echo "views: $$view was not written or is empty"; exit 1; }; \
	done
endef

$(STAMPS)/views.hash: $(FLOW_BUILD)/final.odb flow_force
	$(call content_stamp,$(FLOW_BUILD)/final.odb $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_DIR)/views.tcl $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/checks.tcl)

# ============================================================================
# Views
# ============================================================================

$(LAYOUT_VIEWS) &: $(STAMPS)/views.hash
	$(call run_views,layout,$(LAYOUT_VIEWS))

# One session for each corner
$(VIEWS)/tdec_%.lib $(VIEWS)/tdec_%.spef: $(STAMPS)/views.hash
	$(call run_views,$*,$(VIEWS)/tdec_$*.lib $(VIEWS)/tdec_$*.spef)

# Each mode on the slow corner's parasitics
$(VIEWS)/tdec_%.sdc: $(STAMPS)/views.hash $(VIEWS)/tdec_slow.spef
	$(call run_views,$*,$@)

$(VIEWS)/final.gds: $(FLOW_BUILD)/final.gds
	@mkdir -p $(VIEWS)
	@cp $< $@
	@test -s $@ || { rm -f $@; echo "views: $< is empty"; exit 1; }

# ============================================================================
# Targets
# ============================================================================

.PHONY: views

views: $(LAYOUT_VIEWS) $(TIMING_VIEWS) $(MODE_VIEWS) $(VIEWS)/final.gds
	@echo "views: $(VIEWS)"
