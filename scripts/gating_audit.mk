# The Makefile may read this fragment ahead of its own first target, so the
# default goal is restored at the end.
gating_audit_default_goal := $(.DEFAULT_GOAL)

GATING_AUDIT_DIR     := $(GRADE_BUILD)/gating_audit
GATING_AUDIT_BAD_DIR := $(GATING_AUDIT_DIR)/bad
GATING_AUDIT_RUNS    ?= workload paced back_to_back stalls_1 stalls_2 sizes extremes \
                        registers reset_axil test_mode markers reset_core

# The probes share one trace file and number themselves as they start, so
# the simulator runs on one thread to keep that order fixed.
GATING_AUDIT_SETTINGS = SIM=$(SIM) THREADS=1
GATING_AUDIT_CHECK    = $(GATING_AUDIT_SETTINGS) python3 scripts/gating_audit.py --kit-dir $(KIT_DIR) \
                        --macros $(LINE_MACRO) $(LEVEL_MACRO) --time-limit 120 \
                        --period-ns $(GRADE_PERIOD_NS)

.PHONY: gating-audit gating-audit-measure gating-audit-bad

# CLOCK GATING AUDIT
# Every gated pulse and every SRAM enable of the bench runs is held to the
# data that needs it. The measure target writes the same report without bars.
gating-audit: $(FUNC_SDC)
	rm -rf $(GATING_AUDIT_DIR)/check
	$(GATING_AUDIT_CHECK) --out $(GATING_AUDIT_DIR)/check --rtl $(RTL_FILES) --runs $(GATING_AUDIT_RUNS)

gating-audit-measure: $(FUNC_SDC)
	rm -rf $(GATING_AUDIT_DIR)/measure
	$(GATING_AUDIT_CHECK) --out $(GATING_AUDIT_DIR)/measure --rtl $(RTL_FILES) --runs $(GATING_AUDIT_RUNS) --measure

# The check must fail on a copy of the RTL whose arriving-pair gate is held
# open on every advancing edge and whose table write pair also loads on every
# other bus write, and name both gates. Neither changes what the bench sees.
gating-audit-bad: $(FUNC_SDC)
	rm -rf $(GATING_AUDIT_BAD_DIR) && mkdir -p $(GATING_AUDIT_BAD_DIR)/rtl
	cp $(RTL_FILES) $(GATING_AUDIT_BAD_DIR)/rtl/
	sed -f tests/cases/gating_arriving_open.sed rtl/hdr_line_window.sv > $(GATING_AUDIT_BAD_DIR)/rtl/hdr_line_window.sv
	sed -f tests/cases/gating_table_pair_open.sed rtl/hdr_regbank.sv > $(GATING_AUDIT_BAD_DIR)/rtl/hdr_regbank.sv
	! cmp -s rtl/hdr_line_window.sv $(GATING_AUDIT_BAD_DIR)/rtl/hdr_line_window.sv
	! cmp -s rtl/hdr_regbank.sv $(GATING_AUDIT_BAD_DIR)/rtl/hdr_regbank.sv
	! $(GATING_AUDIT_CHECK) --out $(GATING_AUDIT_BAD_DIR)/check --rtl $(addprefix $(GATING_AUDIT_BAD_DIR)/rtl/,$(notdir $(RTL_FILES))) \
	  --runs workload > $(GATING_AUDIT_BAD_DIR)/result.log 2>&1
	grep "^FAIL" $(GATING_AUDIT_BAD_DIR)/result.log
	grep -q "^FAIL gate u_line_window.u_arriving_gate in workload: " $(GATING_AUDIT_BAD_DIR)/result.log
	grep -q "^FAIL gate u_regbank.g_group\[12\].u_gate in workload: " $(GATING_AUDIT_BAD_DIR)/result.log

.DEFAULT_GOAL := $(gating_audit_default_goal)
