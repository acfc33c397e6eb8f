# The Makefile may read this fragment ahead of its own first target, so the
# default goal is restored at the end.
integration_default_goal := $(.DEFAULT_GOAL)

# INTEGRATION TRIAL
# A top of the SoC's kind holds the block's abstract alone. Its router must
# reach every signal pin from the top's edge, and the SoC's TopMetal2 straps
# must drop vias onto every supply strap of the block that they cross.
INTEGRATION_LEF     ?= $(HANDOFF_DIR)/$(DESIGN_TOP).lef
INTEGRATION_DIR     ?= $(FLOW_DIR)/integration_trial
INTEGRATION_BAD_DIR := $(FLOW_DIR)/integration_trial_bad

.PHONY: integration-trial integration-trial-bad

# $(call run_trial,LEF,FOLDER): routes the top and writes FOLDER/summary.rpt
run_trial = INTEGRATION_LEF=$(1) INTEGRATION_DIR=$(2) $(call run_pnr,flow/integration_trial.tcl,$(2)/trial.log)

integration-trial: $(HANDOFF_WORK_DIR)/views.done
	rm -rf $(INTEGRATION_DIR) && mkdir -p $(INTEGRATION_DIR)
	$(call timed,$(INTEGRATION_DIR),$(call run_trial,$(INTEGRATION_LEF),$(INTEGRATION_DIR)))
	$(call check_pnr_log,$(INTEGRATION_DIR)/trial.log)
	cat $(INTEGRATION_DIR)/summary.rpt
	python3 flow/integration_check.py $(INTEGRATION_DIR)/summary.rpt > $(INTEGRATION_DIR)/check.rpt; \
	  status=$$?; cat $(INTEGRATION_DIR)/check.rpt; exit $$status

# The trial must fail on an abstract whose obstruction covers one south pin,
# which stands elsewhere in the compact derivative's outline.
INTEGRATION_BAD_SED := tests/cases/integration_pin_buried$(if $(filter compact,$(GRADE)),_compact).sed

integration-trial-bad: $(HANDOFF_WORK_DIR)/views.done
	rm -rf $(INTEGRATION_BAD_DIR) && mkdir -p $(INTEGRATION_BAD_DIR)
	sed -f $(INTEGRATION_BAD_SED) $(HANDOFF_DIR)/$(DESIGN_TOP).lef \
	  > $(INTEGRATION_BAD_DIR)/$(DESIGN_TOP).lef
	! cmp -s $(HANDOFF_DIR)/$(DESIGN_TOP).lef $(INTEGRATION_BAD_DIR)/$(DESIGN_TOP).lef
	$(call run_trial,$(INTEGRATION_BAD_DIR)/$(DESIGN_TOP).lef,$(INTEGRATION_BAD_DIR))
	$(call check_pnr_log,$(INTEGRATION_BAD_DIR)/trial.log)
	! python3 flow/integration_check.py $(INTEGRATION_BAD_DIR)/summary.rpt > $(INTEGRATION_BAD_DIR)/check.rpt
	cat $(INTEGRATION_BAD_DIR)/check.rpt
	grep -q "INTEGRATION TRIAL FAIL: .*state_in_tdata\[0\] on Metal2" $(INTEGRATION_BAD_DIR)/check.rpt

.DEFAULT_GOAL := $(integration_default_goal)
