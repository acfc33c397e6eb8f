# The Makefile may read this fragment ahead of its own first target, so the
# default goal is restored at the end.
units_default_goal := $(.DEFAULT_GOAL)

# PLACED UNITS
# The routed cells of each unit in a colour of their own, with a report of
# where each unit lies. KLayout's Python draws it, as it merges the GDS.
UNITS_DIR    := $(FLOW_DIR)/picture_units
UNITS_DEF    := $(FLOW_DIR)/final/final.def
UNITS_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: picture-units

picture-units: $(UNITS_DIR)/units.png

$(UNITS_DIR)/units.png: $(UNITS_DEF) scripts/picture_units.py
	rm -rf $(UNITS_DIR) && mkdir -p $(UNITS_DIR)
	$(UNITS_PYTHON) scripts/picture_units.py --def $(UNITS_DEF) --lef $(TECH_LEF) $(CELL_LEFS) \
	  --picture $@ --report $(UNITS_DIR)/units.rpt
	test -s $@

.DEFAULT_GOAL := $(units_default_goal)
