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
MODE_VIEWS   := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/tdec_$(mode)_$(corner).sdc))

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

# Each mode at each corner, on that corner's parasitics
define mode_view
$(VIEWS)/tdec_$(1)_$(2).sdc: $(STAMPS)/views.hash $(VIEWS)/tdec_$(2).spef
	$$(call run_views,$(1)_$(2),$$@)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call mode_view,$(mode),$(corner)))))

# The filled GDS with the database named in its library name
$(VIEWS)/tdec.gds: $(STAMPS)/views.hash $(FLOW_BUILD)/final.gds
	$(call run_views,gds,$@)

# ============================================================================
# View checks
# ============================================================================

# Each view is read back against the database that its first line names.
# The SDC check compares with the sign-off report of that database, and waits
# up to VIEW_REPORT_WAIT seconds while a sign-off run is still writing it.
SIGNOFF_REPORT   ?= $(PROJECT_DIR)/build/signoff/tdec/report.json
VIEW_REPORT_WAIT ?= 14400
VIEW_LOGS        := $(LOGS)/view_checks
VIEW_CHECK_ENV   := VIEWS_DIR=$(VIEWS) VIEWS_DATABASE=$(FLOW_BUILD)/final.odb

view-checks:
	@mkdir -p $(VIEW_LOGS)
	@status=0; \
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/check_pin_views.py --def $(FLOW_BUILD)/final.def --database $(FLOW_BUILD)/final.odb \
	  --lef $(VIEWS)/tdec.lef || status=1; \
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/check_pin_views.py --def $(FLOW_BUILD)/final.def --database $(FLOW_BUILD)/final.odb \
	  --gds $(VIEWS)/tdec.gds --flow-gds $(FLOW_BUILD)/final.gds || status=1; \
	$(VIEW_CHECK_ENV) $(OPENROAD) $(PROJECT_DIR)/scripts/check_netlist_views.tcl > $(VIEW_LOGS)/netlists.log 2>&1 || status=1; \
	grep -E "^(FAIL|tdec|NETLIST|database)" $(VIEW_LOGS)/netlists.log; \
	for corner in $(VIEW_CORNERS); do \
	  VIEWS_CORNER=$$corner $(VIEW_CHECK_ENV) $(OPENROAD) $(PROJECT_DIR)/scripts/check_liberty_view.tcl > $(VIEW_LOGS)/liberty_$$corner.log 2>&1 || status=1; \
	  grep -E "^(FAIL|liberty|LIBERTY)" $(VIEW_LOGS)/liberty_$$corner.log; \
	done; \
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/check_sdc_views.py --views $(VIEWS) --database $(FLOW_BUILD)/final.odb \
	  --report $(SIGNOFF_REPORT) --wait $(VIEW_REPORT_WAIT) --threads $(NUM_CORES) --logs $(VIEW_LOGS) || status=1; \
	exit $$status

# Each check must catch its planted fault in a copy of the views
view-faults:
	@NUM_CORES=$(NUM_CORES) PYTHON_EXE=$(PYTHON_EXE) bash $(PROJECT_DIR)/tests/views/view_faults.sh \
	  $(FLOW_BUILD) $(SIGNOFF_REPORT) $(FLOW_BUILD)/view_faults

# ============================================================================
# Targets
# ============================================================================

.PHONY: views view-checks view-faults

views: $(LAYOUT_VIEWS) $(TIMING_VIEWS) $(MODE_VIEWS) $(VIEWS)/tdec.gds
	@echo "views: $(VIEWS)"
