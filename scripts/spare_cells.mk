# The Makefile may read this fragment ahead of its own first target, so the
# default goal is restored at the end.
spare_cells_default_goal := $(.DEFAULT_GOAL)

SPARE_CHECK_DIR := $(FLOW_DIR)/spare_cells
SPARE_CHECK      = python3 scripts/spare_cells.py --settings flow/settings.tcl --lef $(TECH_LEF) $(CELL_LEFS)

.PHONY: spare-cells spare-cells-bad spare-cells-placed spare-cells-placed-bad spare-cells-left picture-spares

# Every logic cell must have a free spare of each type within the plan's
# bound, on the routed layout and, in CI, on the placed one.
spare-cells: $(FINAL_DIR)/final.def
	mkdir -p $(SPARE_CHECK_DIR)
	$(SPARE_CHECK) --def $< --report $(SPARE_CHECK_DIR)/final.rpt

spare-cells-placed: $(PLACED_DIR)/placed.odb
	mkdir -p $(SPARE_CHECK_DIR)
	$(SPARE_CHECK) --def $(PLACED_DIR)/placed.def --report $(SPARE_CHECK_DIR)/placed.rpt

# The check must fail on the same layout less the cluster beside the level
# memory's pin edge.
spare-cells-bad: $(FINAL_DIR)/final.def
	mkdir -p $(SPARE_CHECK_DIR)
	python3 tests/cases/spare_cluster_removed.py $< $(SPARE_CHECK_DIR)/cluster_removed.def spare $(LEVEL_MACRO)
	! $(SPARE_CHECK) --def $(SPARE_CHECK_DIR)/cluster_removed.def > $(SPARE_CHECK_DIR)/bad.log 2>&1
	cat $(SPARE_CHECK_DIR)/bad.log
	grep -q "^FAIL .* logic cells lie over" $(SPARE_CHECK_DIR)/bad.log

spare-cells-placed-bad: $(PLACED_DIR)/placed.odb
	mkdir -p $(SPARE_CHECK_DIR)
	python3 tests/cases/spare_cluster_removed.py $(PLACED_DIR)/placed.def $(SPARE_CHECK_DIR)/placed_cluster_removed.def spare $(LEVEL_MACRO)
	! $(SPARE_CHECK) --def $(SPARE_CHECK_DIR)/placed_cluster_removed.def > $(SPARE_CHECK_DIR)/placed_bad.log 2>&1
	cat $(SPARE_CHECK_DIR)/placed_bad.log
	grep -q "^FAIL .* logic cells lie over" $(SPARE_CHECK_DIR)/placed_bad.log

# After a metal-only change: the spares it used and the reach that is left,
# on the change's own layout. Only an unplaced cell or a missing type fails.
spare-cells-left: $(FINAL_DIR)/final.def
	mkdir -p $(SPARE_CHECK_DIR)
	$(SPARE_CHECK) --def $< --report-only --report $(SPARE_CHECK_DIR)/left.rpt

# The clusters over the routed design.
SPARE_PICTURE = $(or $(PYTHON_EXE),python3) scripts/picture_spares.py --lef $(TECH_LEF) $(CELL_LEFS)

picture-spares: $(FINAL_DIR)/final.def
	mkdir -p $(SPARE_CHECK_DIR)
	$(SPARE_PICTURE) --def $< --picture $(SPARE_CHECK_DIR)/spares.png

.DEFAULT_GOAL := $(spare_cells_default_goal)
