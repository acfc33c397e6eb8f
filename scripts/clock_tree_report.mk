# The Makefile may read this fragment ahead of its own first target, so the
# default goal is restored at the end.
clock_tree_default_goal := $(.DEFAULT_GOAL)

ANALYSIS_DIR ?= $(FLOW_DIR)/analysis
SIGNOFF_DIR  ?= $(GRADE_BUILD)/signoff

.PHONY: clock-tree-report clock-tree-report-bad

# CLOCK TREE REPORT
# Insertion delay and skew of each tree at every corner, its cells by level
# and type, the wire of its nets and its power. By default it reads the routed
# database with the flow's parasitics and the sign-off's power table.
# CLOCK_TREE_PARASITICS=signoff takes the sign-off's parasitics instead. For a
# trial that the sign-off has not seen, CLOCK_TREE_DB may name an earlier
# stage, with CLOCK_TREE_PARASITICS=estimate and CLOCK_TREE_POWER=estimate.
CLOCK_TREE_DIR        ?= $(ANALYSIS_DIR)/clock_tree
CLOCK_TREE_DB         ?= $(FINAL_DIR)/final.odb
CLOCK_TREE_PARASITICS ?= flow
CLOCK_TREE_POWER      ?= $(SIGNOFF_DIR)/power/instances.tsv

ifeq ($(CLOCK_TREE_PARASITICS),flow)
clock_tree_spef := slow $(FINAL_DIR)/final_slow.spef typ $(FINAL_DIR)/final_typ.spef fast $(FINAL_DIR)/final_fast.spef
else ifeq ($(CLOCK_TREE_PARASITICS),signoff)
clock_tree_spef := slow $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef typ $(SIGNOFF_DIR)/parasitics/typ_1p20V_25C.spef \
                   fast $(SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef
else ifeq ($(CLOCK_TREE_PARASITICS),estimate)
clock_tree_spef := estimate
else
$(error CLOCK_TREE_PARASITICS is '$(CLOCK_TREE_PARASITICS)', not flow, signoff or estimate)
endif

ifeq ($(CLOCK_TREE_POWER),estimate)
clock_tree_power_table  := $(CLOCK_TREE_DIR)/power_estimate.tsv
clock_tree_power_source := the layout tool estimate at the typical corner
clock_tree_estimate     := 1
else
clock_tree_power_table  := $(CLOCK_TREE_POWER)
clock_tree_power_source := $(CLOCK_TREE_POWER)
clock_tree_estimate     := 0
endif

CLOCK_TREE_TABLES = CLOCK_TREE_DB=$(CLOCK_TREE_DB) CLOCK_TREE_DIR=$(CLOCK_TREE_DIR) \
  CLOCK_TREE_PARASITICS='$(clock_tree_spef)' CLOCK_TREE_POWER_ESTIMATE=$(clock_tree_estimate)
CLOCK_TREE_CHECK = python3 scripts/clock_tree_report.py --tree $(CLOCK_TREE_DIR)/tree.tsv \
  --sinks $(CLOCK_TREE_DIR)/sinks.tsv

clock-tree-report:
	rm -rf $(CLOCK_TREE_DIR) && mkdir -p $(CLOCK_TREE_DIR)
	$(CLOCK_TREE_TABLES) $(call run_pnr,scripts/clock_tree_report.tcl,$(CLOCK_TREE_DIR)/clock_tree.log) \
	  || { tail -n 3 $(CLOCK_TREE_DIR)/clock_tree.log; exit 1; }
	$(call check_pnr_log,$(CLOCK_TREE_DIR)/clock_tree.log)
	$(CLOCK_TREE_CHECK) --power $(clock_tree_power_table) --power-source '$(clock_tree_power_source)' \
	  > $(CLOCK_TREE_DIR)/clock_tree.rpt; status=$$?; cat $(CLOCK_TREE_DIR)/clock_tree.rpt; exit $$status

# The report must fail on a power table that lacks some cells of the tree,
# and on a database that does not exist.
clock-tree-report-bad: clock-tree-report
	sed -f tests/cases/clock_tree_power_missing.sed $(clock_tree_power_table) > $(CLOCK_TREE_DIR)/power_missing.tsv
	! $(CLOCK_TREE_CHECK) --power $(CLOCK_TREE_DIR)/power_missing.tsv > $(CLOCK_TREE_DIR)/power_missing.rpt
	cat $(CLOCK_TREE_DIR)/power_missing.rpt
	grep -q "^FAIL clock tree report: .* tree cells are missing from the power table" $(CLOCK_TREE_DIR)/power_missing.rpt
	! $(CLOCK_TREE_TABLES) CLOCK_TREE_DB=$(CLOCK_TREE_DIR)/missing.odb CLOCK_TREE_DIR=$(CLOCK_TREE_DIR)/missing \
	  $(call run_pnr,scripts/clock_tree_report.tcl,$(CLOCK_TREE_DIR)/missing.log)
	grep -q "no database .*missing.odb" $(CLOCK_TREE_DIR)/missing.log

.DEFAULT_GOAL := $(clock_tree_default_goal)
