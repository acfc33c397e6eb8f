# The Makefile may read this fragment ahead of its own first target, so the
# default goal is restored at the end.
handoff_default_goal := $(.DEFAULT_GOAL)

# HAND-OFF VIEWS
HANDOFF_DIR       := $(FLOW_DIR)/handoff
HANDOFF_WORK_DIR  := $(FLOW_DIR)/handoff_work
HANDOFF_CHECK_DIR := $(FLOW_DIR)/handoff_check
HANDOFF_CORNERS   := slow typ fast
HANDOFF_MODES     := func shift
HANDOFF_FILES     := $(addprefix $(HANDOFF_DIR)/$(DESIGN_TOP),.gds .lef .v _pins.csv $(HANDOFF_MODES:%=_%.sdc) \
                       $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_%.spef))

.PHONY: handoff handoff-views handoff-check-bad shift-port-budgets shift-port-budgets-bad

# $(call check_views,FOLDER,MODEL_FOLDER): the script's check of the views,
# with the port slack of every corner's timing model taken from MODEL_FOLDER
check_views = python3 flow/handoff_check.py --top $(DESIGN_TOP) --handoff $(1) --rtl rtl/$(DESIGN_TOP).sv \
  --def $(FINAL_DIR)/final.def --gds $(GDS_DIR)/$(DESIGN_TOP).gds --settings flow/settings.tcl \
  --cell-lefs $(CELL_LEFS) --readback $(HANDOFF_CHECK_DIR)/*.summary.rpt \
  $(foreach corner,$(HANDOFF_CORNERS),--ports $(corner) $(HANDOFF_CHECK_DIR)/func_$(corner).ports.tsv \
    $(2)/model_$(corner).ports.tsv --resets $(corner) $(HANDOFF_CHECK_DIR)/func_$(corner).resets.tsv)

handoff: $(HANDOFF_CHECK_DIR)/passed $(HANDOFF_CHECK_DIR)/shift_budgets.rpt

handoff-views: $(HANDOFF_WORK_DIR)/views.done

$(KEY_DIR)/handoff: $(GDS_DIR)/$(DESIGN_TOP).gds FORCE
	@$(KEY) $@ $(FINAL_DIR)/final.odb $(FINAL_DIR)/final.spef $(GDS_DIR)/$(DESIGN_TOP).gds \
	  flow/handoff.tcl flow/handoff_views.tcl flow/handoff_ports.tcl $(BACKEND_COMMON) -- $(THREADS) $(HANDOFF_CORNERS)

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
# mode's constraints, and times each corner's timing model in a top of its own
# against the same port budgets. A script holds the views to the RTL's ports,
# the die and the pin plan, and the models' setup and hold slack through every
# port to the flat timing's.
$(KEY_DIR)/handoff_check: $(HANDOFF_WORK_DIR)/views.done FORCE
	@$(KEY) $@ $(HANDOFF_FILES) flow/handoff_check.tcl flow/handoff_model.tcl flow/handoff_ports.tcl \
	  flow/handoff_check.py rtl/$(DESIGN_TOP).sv $(FINAL_DIR)/final.def \
	  flow/settings.tcl -- $(THREADS) $(HANDOFF_CORNERS) $(HANDOFF_MODES)

$(HANDOFF_CHECK_DIR)/passed: $(KEY_DIR)/handoff_check
	rm -rf $(HANDOFF_CHECK_DIR) && mkdir -p $(HANDOFF_CHECK_DIR)
	for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do \
	  HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode openroad -threads $(THREADS) -no_splash -exit flow/handoff_check.tcl \
	    > $(HANDOFF_CHECK_DIR)/$${mode}_$$corner.log 2>&1 || exit 1; \
	  $(call check_pnr_log,$(HANDOFF_CHECK_DIR)/$${mode}_$$corner.log); \
	done; done
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner openroad -threads $(THREADS) -no_splash -exit flow/handoff_model.tcl \
	    > $(HANDOFF_CHECK_DIR)/model_$$corner.log 2>&1 || exit 1; \
	  $(call check_pnr_log,$(HANDOFF_CHECK_DIR)/model_$$corner.log); \
	done
	$(call check_views,$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR)) \
	  > $(HANDOFF_CHECK_DIR)/check.rpt; status=$$?; cat $(HANDOFF_CHECK_DIR)/check.rpt; exit $$status
	touch $@

# SHIFT PORT BUDGETS
# Port budgets that the block meets in scan shift, for the SoC's test timing.
# The read-back's slack gives way to the sign-off's where that is worse. The
# sign-off's corner names are set in a later fragment, so the tables are
# named in recipes only, and a missing one is marked in the report.
shift_readback = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/shift_$(corner).ports.tsv \
  $(HANDOFF_CHECK_DIR)/shift_$(corner).reference.tsv)
shift_signoff = $(SIGNOFF_DIR)/timing/shift/$(SIGNOFF_CORNER_$(1))/sta.tsv
shift_signoff_tables = $(foreach corner,$(HANDOFF_CORNERS),$(call shift_signoff,$(corner)))

$(KEY_DIR)/shift_budgets: $(HANDOFF_CHECK_DIR)/passed FORCE
	@$(KEY) $@ scripts/shift_port_budgets.py $(HANDOFF_DIR)/$(DESIGN_TOP)_shift.sdc $(shift_readback) \
	  $(wildcard $(shift_signoff_tables)) -- $(shift_signoff_tables)

$(HANDOFF_CHECK_DIR)/shift_budgets.rpt: $(KEY_DIR)/shift_budgets
	python3 scripts/shift_port_budgets.py --sdc $(HANDOFF_DIR)/$(DESIGN_TOP)_shift.sdc \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(HANDOFF_CHECK_DIR)/shift_$(corner).ports.tsv \
	    $(HANDOFF_CHECK_DIR)/shift_$(corner).reference.tsv $(call shift_signoff,$(corner))) > $@

# In a sign-off run every corner's table must have been read.
shift-port-budgets: $(HANDOFF_CHECK_DIR)/shift_budgets.rpt
	cat $<
	! grep "no sign-off figures" $<

# The table must stop on a sign-off that times a port at other budgets.
shift-port-budgets-bad: $(HANDOFF_CHECK_DIR)/shift_budgets.rpt
	rm -rf $(HANDOFF_BAD_DIR)/shift && mkdir -p $(HANDOFF_BAD_DIR)/shift
	sed -f tests/cases/shift_signoff_budget.sed $(call shift_signoff,fast) > $(HANDOFF_BAD_DIR)/shift/sta.tsv
	! cmp -s $(call shift_signoff,fast) $(HANDOFF_BAD_DIR)/shift/sta.tsv
	! python3 scripts/shift_port_budgets.py --sdc $(HANDOFF_DIR)/$(DESIGN_TOP)_shift.sdc \
	  --corner fast $(HANDOFF_CHECK_DIR)/shift_fast.ports.tsv $(HANDOFF_CHECK_DIR)/shift_fast.reference.tsv \
	  $(HANDOFF_BAD_DIR)/shift/sta.tsv > /dev/null 2> $(HANDOFF_BAD_DIR)/shift/error.txt
	cat $(HANDOFF_BAD_DIR)/shift/error.txt
	grep -q "the sign-off times pix_in_tdata.3. against other budgets" $(HANDOFF_BAD_DIR)/shift/error.txt

# The check must fail on views whose pin order has the first two south pins
# swapped, on a timing model that is optimistic in setup at one output or in
# hold at one input, and on a model with an arc on a reset pin.
HANDOFF_BAD_DIR := $(FLOW_DIR)/handoff_bad

handoff-check-bad: $(HANDOFF_CHECK_DIR)/passed
	rm -rf $(HANDOFF_BAD_DIR) && mkdir -p $(HANDOFF_BAD_DIR)/views $(HANDOFF_BAD_DIR)/setup $(HANDOFF_BAD_DIR)/hold \
	  $(HANDOFF_BAD_DIR)/reset
	for file in $(filter-out %_pins.csv,$(HANDOFF_FILES)); do ln -s $$(realpath $$file) $(HANDOFF_BAD_DIR)/views/; done
	sed -f tests/cases/handoff_pins_swapped.sed $(HANDOFF_DIR)/$(DESIGN_TOP)_pins.csv \
	  > $(HANDOFF_BAD_DIR)/views/$(DESIGN_TOP)_pins.csv
	! $(call check_views,$(HANDOFF_BAD_DIR)/views,$(HANDOFF_CHECK_DIR)) > $(HANDOFF_BAD_DIR)/pins.rpt
	tail -n 1 $(HANDOFF_BAD_DIR)/pins.rpt
	grep -q "HANDOFF CHECK FAIL: .*_pins.csv: the south edge" $(HANDOFF_BAD_DIR)/pins.rpt

	for corner in $(HANDOFF_CORNERS); do for check in setup hold; do \
	  ln -s $$(realpath $(HANDOFF_CHECK_DIR)/model_$$corner.ports.tsv) $(HANDOFF_BAD_DIR)/$$check/ || exit 1; \
	done; done
	rm $(HANDOFF_BAD_DIR)/setup/model_slow.ports.tsv $(HANDOFF_BAD_DIR)/hold/model_fast.ports.tsv
	sed -f tests/cases/handoff_model_optimistic.sed $(HANDOFF_CHECK_DIR)/model_slow.ports.tsv \
	  > $(HANDOFF_BAD_DIR)/setup/model_slow.ports.tsv
	! $(call check_views,$(HANDOFF_DIR),$(HANDOFF_BAD_DIR)/setup) > $(HANDOFF_BAD_DIR)/setup.rpt
	tail -n 1 $(HANDOFF_BAD_DIR)/setup.rpt
	grep -q "HANDOFF CHECK FAIL: model slack departs .* at 1 of .*: slow setup state_out_tdata.0.: " \
	  $(HANDOFF_BAD_DIR)/setup.rpt
	sed -f tests/cases/handoff_model_hold_optimistic.sed $(HANDOFF_CHECK_DIR)/model_fast.ports.tsv \
	  > $(HANDOFF_BAD_DIR)/hold/model_fast.ports.tsv
	! $(call check_views,$(HANDOFF_DIR),$(HANDOFF_BAD_DIR)/hold) > $(HANDOFF_BAD_DIR)/hold.rpt
	tail -n 1 $(HANDOFF_BAD_DIR)/hold.rpt
	grep -q "HANDOFF CHECK FAIL: model slack departs .* at 1 of .*: fast hold pix_in_tdata.3.: " \
	  $(HANDOFF_BAD_DIR)/hold.rpt

	for file in $(filter-out %_fast.lib,$(HANDOFF_FILES)); do ln -s $$(realpath $$file) $(HANDOFF_BAD_DIR)/reset/; done
	sed -f tests/cases/handoff_reset_arc.sed $(HANDOFF_DIR)/$(DESIGN_TOP)_fast.lib \
	  > $(HANDOFF_BAD_DIR)/reset/$(DESIGN_TOP)_fast.lib
	! $(call check_views,$(HANDOFF_BAD_DIR)/reset,$(HANDOFF_CHECK_DIR)) > $(HANDOFF_BAD_DIR)/reset.rpt
	tail -n 1 $(HANDOFF_BAD_DIR)/reset.rpt
	grep -q "HANDOFF CHECK FAIL: .*_fast.lib: setup_rising arc from clk_core to rst_core_n, but the models leave" \
	  $(HANDOFF_BAD_DIR)/reset.rpt

.DEFAULT_GOAL := $(handoff_default_goal)
