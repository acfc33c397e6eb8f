# The Makefile may read this fragment ahead of its own first target, so the
# default goal is restored at the end.
spare_cells_default_goal := $(.DEFAULT_GOAL)

SPARE_CHECK_DIR := $(FLOW_DIR)/spare_cells
SPARE_CHECK      = python3 scripts/spare_cells.py --settings flow/settings.tcl --lef $(TECH_LEF) $(CELL_LEFS)

.PHONY: spare-cells spare-cells-bad spare-cells-placed spare-cells-placed-bad spare-cells-left spare-cells-left-bad \
        spare-cells-eco-placed picture-spares

# Every logic cell must have a free spare of each type within the plan's
# bound, on the routed layout and, in CI, on the placed one.
spare-cells: $(FINAL_DIR)/final.def
	mkdir -p $(SPARE_CHECK_DIR)
	$(SPARE_CHECK) --def $< --report $(SPARE_CHECK_DIR)/final.rpt

spare-cells-placed: $(PLACED_DIR)/placed.odb
	mkdir -p $(SPARE_CHECK_DIR)
	$(SPARE_CHECK) --def $(PLACED_DIR)/placed.def --report $(SPARE_CHECK_DIR)/placed.rpt

# The check must fail on the same layout less the cluster beside the level
# memory's pin edge. The 140 MHz grade and the compact derivative also cover
# the gaps of their rows, so that a neighbour stands in for any one cluster,
# and they lose every cluster within the bound of the middle of that edge
# instead.
SPARE_REMOVED := $(if $(filter 140 compact,$(GRADE)),scripts/spare_hole.py --remove --within 135,tests/cases/spare_cluster_removed.py)

spare-cells-bad: $(FINAL_DIR)/final.def
	mkdir -p $(SPARE_CHECK_DIR)
	python3 $(SPARE_REMOVED) $< $(SPARE_CHECK_DIR)/cluster_removed.def spare $(LEVEL_MACRO)
	! $(SPARE_CHECK) --def $(SPARE_CHECK_DIR)/cluster_removed.def > $(SPARE_CHECK_DIR)/bad.log 2>&1
	cat $(SPARE_CHECK_DIR)/bad.log
	grep -q "^FAIL .* logic cells lie over" $(SPARE_CHECK_DIR)/bad.log

spare-cells-placed-bad: $(PLACED_DIR)/placed.odb
	mkdir -p $(SPARE_CHECK_DIR)
	python3 $(SPARE_REMOVED) $(PLACED_DIR)/placed.def $(SPARE_CHECK_DIR)/placed_cluster_removed.def spare $(LEVEL_MACRO)
	! $(SPARE_CHECK) --def $(SPARE_CHECK_DIR)/placed_cluster_removed.def > $(SPARE_CHECK_DIR)/placed_bad.log 2>&1
	cat $(SPARE_CHECK_DIR)/placed_bad.log
	grep -q "^FAIL .* logic cells lie over" $(SPARE_CHECK_DIR)/placed_bad.log

# After a metal-only change: the spares it used and the reach that is left,
# on the change's own layout. The 140 MHz grade and the compact derivative
# judge that reach. The 120 MHz grade stays as released, whose ECO database
# leaves XNOR2 269 um away, so it only reports it.
SPARE_LEFT_JUDGED := $(if $(filter 140 compact,$(GRADE)),yes,)
SPARE_LEFT_FLAGS  := $(if $(SPARE_LEFT_JUDGED),,--report-only)

spare-cells-left: $(FINAL_DIR)/final.def
	mkdir -p $(SPARE_CHECK_DIR)
	$(SPARE_CHECK) --def $< $(SPARE_LEFT_FLAGS) --report $(SPARE_CHECK_DIR)/left.rpt

# The judged check must fail once the spares of the clusters within the
# bound of the middle of the level memory's pin edge are in use as well.
spare-cells-left-bad: $(FINAL_DIR)/final.def
	$(if $(SPARE_LEFT_JUDGED),,@echo "spare-cells-left judges no reach at GRADE=$(GRADE)"; exit 1)
	mkdir -p $(SPARE_CHECK_DIR)
	python3 scripts/spare_hole.py --within 135 $< $(SPARE_CHECK_DIR)/cluster_used.def spare $(LEVEL_MACRO)
	! $(SPARE_CHECK) --def $(SPARE_CHECK_DIR)/cluster_used.def > $(SPARE_CHECK_DIR)/left_bad.log 2>&1
	cat $(SPARE_CHECK_DIR)/left_bad.log
	grep -q "^FAIL .* logic cells lie over .* from a free spare" $(SPARE_CHECK_DIR)/left_bad.log

# Before the grade's ECO database exists: ECO 1's picks on the placed
# design, by the ECO's own rule, and the reach that they leave.
spare-cells-eco-placed: $(PLACED_DIR)/placed.odb
	mkdir -p $(SPARE_CHECK_DIR)
	python3 scripts/spare_eco_trial.py --def $(PLACED_DIR)/placed.def --settings flow/settings.tcl \
	  --lef $(TECH_LEF) $(CELL_LEFS) --out $(SPARE_CHECK_DIR)/placed_eco.def > $(SPARE_CHECK_DIR)/placed_eco_picks.rpt
	cat $(SPARE_CHECK_DIR)/placed_eco_picks.rpt
	$(SPARE_CHECK) --def $(SPARE_CHECK_DIR)/placed_eco.def --report $(SPARE_CHECK_DIR)/placed_eco.rpt

# The clusters over the routed design.
SPARE_PICTURE = $(or $(PYTHON_EXE),python3) scripts/picture_spares.py --lef $(TECH_LEF) $(CELL_LEFS)

picture-spares: $(FINAL_DIR)/final.def
	mkdir -p $(SPARE_CHECK_DIR)
	$(SPARE_PICTURE) --def $< --picture $(SPARE_CHECK_DIR)/spares.png

.DEFAULT_GOAL := $(spare_cells_default_goal)
