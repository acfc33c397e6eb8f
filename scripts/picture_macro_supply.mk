# The Makefile may read this fragment ahead of its own first target, so the
# default goal is restored at the end.
macro_supply_default_goal := $(.DEFAULT_GOAL)

# LINE-MACRO SUPPLY BARS
# The line macros' Metal4 supply bars on the routed design, marked by whether
# a via stack to a strap lies on them, with the Metal3 that joins the bars of
# one pin inside the kit's own layout.
MACRO_SUPPLY_DIR    := $(FLOW_DIR)/picture_macro_supply
MACRO_SUPPLY_DEF    := $(FLOW_DIR)/final/final.def
MACRO_SUPPLY_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: picture-macro-supply

picture-macro-supply: $(MACRO_SUPPLY_DIR)/line_macro_supply.png

$(MACRO_SUPPLY_DIR)/line_macro_supply.png: $(MACRO_SUPPLY_DEF) scripts/picture_macro_supply.py
	rm -rf $(MACRO_SUPPLY_DIR) && mkdir -p $(MACRO_SUPPLY_DIR)
	$(MACRO_SUPPLY_PYTHON) scripts/picture_macro_supply.py --def $(MACRO_SUPPLY_DEF) --tech-lef $(TECH_LEF) \
	  --lef $(filter %/$(LINE_MACRO).lef,$(CELL_LEFS)) --gds $(filter %/$(LINE_MACRO).gds,$(CELL_GDS)) \
	  --macro $(LINE_MACRO) --pin VDD! --picture $@ --report $(MACRO_SUPPLY_DIR)/line_macro_supply.rpt
	test -s $@

.DEFAULT_GOAL := $(macro_supply_default_goal)
