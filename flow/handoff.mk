# The Makefile may read this fragment ahead of its own first target, so the
# default goal is restored at the end.
handoff_default_goal := $(.DEFAULT_GOAL)

# HAND-OFF VIEWS
HANDOFF_DIR       := $(FLOW_DIR)/handoff
HANDOFF_WORK_DIR  := $(FLOW_DIR)/handoff_work
HANDOFF_CHECK_DIR := $(FLOW_DIR)/handoff_check
HANDOFF_CORNERS   := slow typ fast
HANDOFF_MODES     := func shift
HANDOFF_FILES     := $(addprefix $(HANDOFF_DIR)/$(DESIGN_TOP),.gds .lef .v $(HANDOFF_MODES:%=_%.sdc) \
                       $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_%.spef))

.PHONY: handoff handoff-views

handoff: $(HANDOFF_CHECK_DIR)/passed

handoff-views: $(HANDOFF_WORK_DIR)/views.done

$(KEY_DIR)/handoff: $(GDS_DIR)/$(DESIGN_TOP).gds FORCE
	@$(KEY) $@ $(FINAL_DIR)/final.odb $(FINAL_DIR)/final.spef $(GDS_DIR)/$(DESIGN_TOP).gds \
	  flow/handoff.tcl flow/handoff_views.tcl $(BACKEND_COMMON) -- $(THREADS) $(HANDOFF_CORNERS)

# Each timing view is written in a session of its own, with one corner loaded.
$(HANDOFF_WORK_DIR)/views.done: $(KEY_DIR)/handoff
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK_DIR) && mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK_DIR)
	cp $(GDS_DIR)/$(DESIGN_TOP).gds $(HANDOFF_DIR)/$(DESIGN_TOP).gds
	$(call timed,$(HANDOFF_WORK_DIR),$(call run_pnr,flow/handoff.tcl,$(HANDOFF_WORK_DIR)/handoff.log))
	$(call check_pnr_log,$(HANDOFF_WORK_DIR)/handoff.log)
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner $(call run_pnr,flow/handoff_views.tcl,$(HANDOFF_WORK_DIR)/views_$$corner.log) || exit 1; \
	  $(call check_pnr_log,$(HANDOFF_WORK_DIR)/views_$$corner.log); \
	done
	touch $@

# CHECK OF THE VIEWS
# The open timer reads the netlist back with each corner's parasitics and each
# mode's constraints, and a script holds the views to the RTL's ports, the die
# and the pin plan.
$(KEY_DIR)/handoff_check: $(HANDOFF_WORK_DIR)/views.done FORCE
	@$(KEY) $@ $(HANDOFF_FILES) flow/handoff_check.tcl flow/handoff_check.py rtl/$(DESIGN_TOP).sv \
	  $(FINAL_DIR)/final.def flow/settings.tcl -- $(THREADS) $(HANDOFF_CORNERS) $(HANDOFF_MODES)

$(HANDOFF_CHECK_DIR)/passed: $(KEY_DIR)/handoff_check
	rm -rf $(HANDOFF_CHECK_DIR) && mkdir -p $(HANDOFF_CHECK_DIR)
	for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do \
	  HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode openroad -threads $(THREADS) -no_splash -exit flow/handoff_check.tcl \
	    > $(HANDOFF_CHECK_DIR)/$${mode}_$$corner.log 2>&1 || exit 1; \
	  $(call check_pnr_log,$(HANDOFF_CHECK_DIR)/$${mode}_$$corner.log); \
	done; done
	python3 flow/handoff_check.py --top $(DESIGN_TOP) --handoff $(HANDOFF_DIR) --rtl rtl/$(DESIGN_TOP).sv \
	  --def $(FINAL_DIR)/final.def --gds $(GDS_DIR)/$(DESIGN_TOP).gds --settings flow/settings.tcl \
	  --cell-lefs $(CELL_LEFS) --readback $(HANDOFF_CHECK_DIR)/*.summary.rpt > $(HANDOFF_CHECK_DIR)/check.rpt; \
	  status=$$?; cat $(HANDOFF_CHECK_DIR)/check.rpt; exit $$status
	touch $@

.DEFAULT_GOAL := $(handoff_default_goal)
