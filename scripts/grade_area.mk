# The Makefile may read this fragment ahead of its own first target, so the
# default goal is restored at the end.
grade_area_default_goal := $(.DEFAULT_GOAL)

# SYNTHESIZED AREA OF A GRADE
# A faster grade may grow the synthesized cell area, scan flops included, by
# at most 5 % over the 120 MHz grade's, so that its starting utilization stays
# within the floorplan's 52 % +- 1 point in the frozen outline.
GRADE_AREA_REFERENCE := build/flow/floorplan/floorplan.rpt
GRADE_AREA_DIR       := $(GRADE_BUILD)/grade_area
GRADE_AREA_MAX_PCT   := 5.0
GRADE_AREA           = python3 scripts/grade_area.py --max-growth-pct $(GRADE_AREA_MAX_PCT)

.PHONY: grade-area grade-area-bad

grade-area: $(FLOORPLAN_DIR)/floorplan.odb
	mkdir -p $(GRADE_AREA_DIR)
	$(GRADE_AREA) --reference $(GRADE_AREA_REFERENCE) --grade $(FLOORPLAN_DIR)/floorplan.rpt > $(GRADE_AREA_DIR)/area.rpt; \
	status=$$?; cat $(GRADE_AREA_DIR)/area.rpt; exit $$status

# The check must fail on the grade's report with 6 % more standard cells.
grade-area-bad: $(FLOORPLAN_DIR)/floorplan.odb
	mkdir -p $(GRADE_AREA_DIR)
	awk '/^standard cells/ { printf "standard cells      %10.1f um2\n", $$3 * 1.06; next } { print }' \
	  $(FLOORPLAN_DIR)/floorplan.rpt > $(GRADE_AREA_DIR)/floorplan_bad.rpt
	! $(GRADE_AREA) --reference $(GRADE_AREA_REFERENCE) --grade $(GRADE_AREA_DIR)/floorplan_bad.rpt > $(GRADE_AREA_DIR)/bad.rpt
	cat $(GRADE_AREA_DIR)/bad.rpt
	grep -q "FAIL the grade's synthesized cell area grows beyond the budget" $(GRADE_AREA_DIR)/bad.rpt

.DEFAULT_GOAL := $(grade_area_default_goal)
