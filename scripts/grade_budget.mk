# The Makefile may read this fragment ahead of its own first target, so the
# default goal is restored at the end.
grade_budget_default_goal := $(.DEFAULT_GOAL)

ANALYSIS_DIR ?= $(FLOW_DIR)/analysis
SIGNOFF_DIR  ?= $(GRADE_BUILD)/signoff

.PHONY: grade-budget grade-budget-reference grade-budget-bad

# TIMING BUDGET OF THE 140 MHZ GRADE
# A routed database of the 120 MHz grade timed against the 140 MHz grade's
# functional constraints, with every endpoint below the kept setup margin
# sorted into classes. GRADE_BUDGET_DB names the folder that holds final.def
# and the corners' SPEF files, such as a kept release build.
GRADE_BUDGET_DB     ?= $(FINAL_DIR)
GRADE_BUDGET_SDC    ?= build/g140/constraints/parrotlet_hdr_func.sdc
GRADE_BUDGET_DIR    ?= $(ANALYSIS_DIR)/grade_budget
GRADE_BUDGET_MARGIN ?= 0.417
GRADE_BUDGET_RUN     = GRADE_BUDGET_DB=$(GRADE_BUDGET_DB) GRADE_BUDGET_MARGIN=$(GRADE_BUDGET_MARGIN) \
                       openroad -threads $(THREADS) -no_splash -exit scripts/grade_budget.tcl
GRADE_BUDGET_CHECK   = python3 scripts/grade_budget.py --margin $(GRADE_BUDGET_MARGIN)

# Each grade's constraints are written by that grade's own make.
ifneq ($(FUNC_SDC),build/g140/constraints/parrotlet_hdr_func.sdc)
build/g140/constraints/parrotlet_hdr_func.sdc: constraints/parrotlet_hdr_func.sdc.in signoff/parrotlet_hdr_140.limits.toml scripts/grade.py
	$(MAKE) GRADE=140 grade-files
endif

# $(call grade_budget_corner,OUT_DIR,SDC,CORNER)
grade_budget_corner = GRADE_BUDGET_DIR=$(1) GRADE_BUDGET_SDC=$(2) GRADE_BUDGET_CORNER=$(3) $(GRADE_BUDGET_RUN) \
  > $(1)/grade_budget_$(3).log 2>&1 || { tail -n 3 $(1)/grade_budget_$(3).log; exit 1; }

grade-budget: $(GRADE_BUDGET_SDC)
	rm -rf $(GRADE_BUDGET_DIR) && mkdir -p $(GRADE_BUDGET_DIR)
	$(call grade_budget_corner,$(GRADE_BUDGET_DIR),$(GRADE_BUDGET_SDC),slow)
	$(call grade_budget_corner,$(GRADE_BUDGET_DIR),$(GRADE_BUDGET_SDC),fast)
	$(GRADE_BUDGET_CHECK) --dir $(GRADE_BUDGET_DIR) > $(GRADE_BUDGET_DIR)/grade_budget.rpt; \
	  status=$$?; cat $(GRADE_BUDGET_DIR)/grade_budget.rpt; exit $$status

# REFERENCE AT 120 MHZ
# The same database against its own grade's constraints must give the worst
# setup slack of its sign-off at the slow corner, within a few ps.
GRADE_BUDGET_REFERENCE_SDC ?= build/constraints/parrotlet_hdr_func.sdc
GRADE_BUDGET_SIGNOFF_STA   ?= $(SIGNOFF_DIR)/timing/func/slow_1p08V_125C/sta.tsv
GRADE_BUDGET_TOLERANCE     ?= 0.005

ifneq ($(FUNC_SDC),build/constraints/parrotlet_hdr_func.sdc)
build/constraints/parrotlet_hdr_func.sdc: constraints/parrotlet_hdr_func.sdc.in signoff/parrotlet_hdr.limits.toml scripts/grade.py
	$(MAKE) GRADE=120 grade-files
endif

grade-budget-reference: $(GRADE_BUDGET_REFERENCE_SDC)
	rm -rf $(GRADE_BUDGET_DIR)_reference && mkdir -p $(GRADE_BUDGET_DIR)_reference
	$(call grade_budget_corner,$(GRADE_BUDGET_DIR)_reference,$(GRADE_BUDGET_REFERENCE_SDC),slow)
	python3 scripts/grade_budget.py --reference $(GRADE_BUDGET_DIR)_reference/summary_slow.rpt \
	  --signoff $(GRADE_BUDGET_SIGNOFF_STA) --tolerance $(GRADE_BUDGET_TOLERANCE)

# The check must fail on a report with an endpoint that no class takes, on a
# report cut short, on a line that it cannot read, and on a missing report. The first is made by renaming a
# divider flop that lies below the margin on the 1.3 layout.
grade_budget_renamed := g_lane\[1\]\.u_lane\.g_divider\[0\]\.u_stage\.remainder_out\[1\]
grade-budget-bad: grade-budget
	rm -rf $(GRADE_BUDGET_DIR)_bad && mkdir -p $(GRADE_BUDGET_DIR)_bad/unclaimed $(GRADE_BUDGET_DIR)_bad/truncated \
	  $(GRADE_BUDGET_DIR)_bad/unparsed $(GRADE_BUDGET_DIR)_bad/missing
	for folder in unclaimed truncated unparsed missing; do \
	  cp $(GRADE_BUDGET_DIR)/*.rpt $(GRADE_BUDGET_DIR)/*.tsv $(GRADE_BUDGET_DIR)_bad/$$folder/ || exit 1; \
	done
	for name in paths_slow.rpt paths_slow.tsv; do \
	  sed 's/$(grade_budget_renamed)/u_spare_logic.held_value[0]/g' $(GRADE_BUDGET_DIR)/$$name \
	    > $(GRADE_BUDGET_DIR)_bad/unclaimed/$$name || exit 1; \
	done
	grep -q 'u_spare_logic.held_value\[0\]' $(GRADE_BUDGET_DIR)_bad/unclaimed/paths_slow.rpt
	head -n 300 $(GRADE_BUDGET_DIR)/paths_slow.rpt > $(GRADE_BUDGET_DIR)_bad/truncated/paths_slow.rpt
	sed '40i\  0.0100    0.0200   unknown delay' $(GRADE_BUDGET_DIR)/paths_slow.rpt > $(GRADE_BUDGET_DIR)_bad/unparsed/paths_slow.rpt
	rm $(GRADE_BUDGET_DIR)_bad/missing/paths_slow_no_shadows.rpt
	for folder in unclaimed truncated unparsed missing; do \
	  ! $(GRADE_BUDGET_CHECK) --dir $(GRADE_BUDGET_DIR)_bad/$$folder > $(GRADE_BUDGET_DIR)_bad/$$folder.rpt 2>&1 || exit 1; \
	  tail -n 2 $(GRADE_BUDGET_DIR)_bad/$$folder.rpt; \
	done
	grep -q "^FAIL .*no class takes endpoint u_spare_logic.held_value\[0\]" $(GRADE_BUDGET_DIR)_bad/unclaimed.rpt
	grep -q "^FAIL .*paths_slow.rpt: ends inside a path" $(GRADE_BUDGET_DIR)_bad/truncated.rpt
	grep -q "^FAIL .*paths_slow.rpt:40: unparsed line:  *0.0100  *0.0200  *unknown delay" $(GRADE_BUDGET_DIR)_bad/unparsed.rpt
	grep -q "^FAIL .*no report .*paths_slow_no_shadows.rpt" $(GRADE_BUDGET_DIR)_bad/missing.rpt

.DEFAULT_GOAL := $(grade_budget_default_goal)
