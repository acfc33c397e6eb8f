# The Makefile may read this fragment ahead of its own first target, so the
# default goal is restored at the end.
grade_pins_default_goal := $(.DEFAULT_GOAL)

# PIN COMPATIBILITY OF THE GRADES
# Both grades must hand off the same outline, pins, layers, shapes and places,
# and the same pin order. Any other pair of views can be given.
GRADE_PINS_REFERENCE_LEF   ?= views/$(DESIGN_TOP).lef
GRADE_PINS_REFERENCE_ORDER ?= views/$(DESIGN_TOP)_pins.csv
GRADE_PINS_LEF             ?= views/g140/$(DESIGN_TOP).lef
GRADE_PINS_ORDER           ?= views/g140/$(DESIGN_TOP)_pins.csv
GRADE_PINS_DIR             ?= build/grade_pins
GRADE_PINS                  = python3 scripts/grade_pins.py

.PHONY: grade-pins grade-pins-bad picture-paths picture-congestion

grade-pins:
	@for view in $(GRADE_PINS_LEF) $(GRADE_PINS_ORDER); do \
	  test -f $$view || { echo "FAIL $$view is missing: the views of the grade to compare have not been written"; exit 1; }; \
	done
	$(GRADE_PINS) --lef $(GRADE_PINS_REFERENCE_LEF) $(GRADE_PINS_LEF) \
	  --order $(GRADE_PINS_REFERENCE_ORDER) $(GRADE_PINS_ORDER)

# The check must pass on the reference against itself, then fail and name
# the pin on each bad copy: one pin's shape one track along its edge, two
# neighbouring pins swapped in the pin order, a statement it cannot read and
# a missing LEF.
GRADE_PINS_MOVED   := state_out_tvalid
GRADE_PINS_SWAPPED := pix_in_tdata[3] pix_in_tdata[4]
GRADE_PINS_BAD     := python3 scripts/grade_pins_bad.py
GRADE_PINS_SELF     = --lef $(GRADE_PINS_REFERENCE_LEF) $(GRADE_PINS_REFERENCE_LEF) \
                      --order $(GRADE_PINS_REFERENCE_ORDER) $(GRADE_PINS_REFERENCE_ORDER)

grade-pins-bad:
	rm -rf $(GRADE_PINS_DIR)/bad && mkdir -p $(GRADE_PINS_DIR)/bad
	$(GRADE_PINS) $(GRADE_PINS_SELF) > $(GRADE_PINS_DIR)/bad/self.log || { cat $(GRADE_PINS_DIR)/bad/self.log; exit 1; }
	$(GRADE_PINS_BAD) move --lef $(GRADE_PINS_REFERENCE_LEF) --tech-lef $(TECH_LEF) --pin $(GRADE_PINS_MOVED) \
	  --out $(GRADE_PINS_DIR)/bad/moved.lef
	! $(GRADE_PINS) --lef $(GRADE_PINS_REFERENCE_LEF) $(GRADE_PINS_DIR)/bad/moved.lef \
	  --order $(GRADE_PINS_REFERENCE_ORDER) $(GRADE_PINS_REFERENCE_ORDER) > $(GRADE_PINS_DIR)/bad/moved.log
	cat $(GRADE_PINS_DIR)/bad/moved.log
	grep -qF "PIN $(GRADE_PINS_MOVED) port 1:" $(GRADE_PINS_DIR)/bad/moved.log
	$(GRADE_PINS_BAD) swap --order $(GRADE_PINS_REFERENCE_ORDER) --pins $(foreach pin,$(GRADE_PINS_SWAPPED),'$(pin)') \
	  --out $(GRADE_PINS_DIR)/bad/swapped.csv
	! $(GRADE_PINS) --lef $(GRADE_PINS_REFERENCE_LEF) $(GRADE_PINS_REFERENCE_LEF) \
	  --order $(GRADE_PINS_REFERENCE_ORDER) $(GRADE_PINS_DIR)/bad/swapped.csv > $(GRADE_PINS_DIR)/bad/swapped.log
	cat $(GRADE_PINS_DIR)/bad/swapped.log
	grep -qF ": $(word 1,$(GRADE_PINS_SWAPPED)) against $(word 2,$(GRADE_PINS_SWAPPED)) " $(GRADE_PINS_DIR)/bad/swapped.log
	grep -qF ": $(word 2,$(GRADE_PINS_SWAPPED)) against $(word 1,$(GRADE_PINS_SWAPPED)) " $(GRADE_PINS_DIR)/bad/swapped.log
	$(GRADE_PINS_BAD) add-line --lef $(GRADE_PINS_REFERENCE_LEF) --pin $(GRADE_PINS_MOVED) --text "TAPERRULE wide" \
	  --out $(GRADE_PINS_DIR)/bad/unread.lef
	! $(GRADE_PINS) --lef $(GRADE_PINS_REFERENCE_LEF) $(GRADE_PINS_DIR)/bad/unread.lef \
	  --order $(GRADE_PINS_REFERENCE_ORDER) $(GRADE_PINS_REFERENCE_ORDER) > $(GRADE_PINS_DIR)/bad/unread.log
	cat $(GRADE_PINS_DIR)/bad/unread.log
	grep -qF "unparsed line in PIN $(GRADE_PINS_MOVED): TAPERRULE wide" $(GRADE_PINS_DIR)/bad/unread.log
	! $(GRADE_PINS) --lef $(GRADE_PINS_REFERENCE_LEF) $(GRADE_PINS_DIR)/bad/absent.lef \
	  --order $(GRADE_PINS_REFERENCE_ORDER) $(GRADE_PINS_REFERENCE_ORDER) > $(GRADE_PINS_DIR)/bad/absent.log
	cat $(GRADE_PINS_DIR)/bad/absent.log
	grep -qF "FAIL missing file: $(GRADE_PINS_DIR)/bad/absent.lef" $(GRADE_PINS_DIR)/bad/absent.log

# WORST SETUP PATHS
# The worst endpoints of the functional mode at the slow corner, timed on the
# routed DEF as the final stage times it, drawn from cell to cell over the
# layout and coloured by slack.
PATHS_DIR    := $(FLOW_DIR)/picture_paths
PATHS_COUNT  ?= 100
PATHS_PYTHON ?= $(or $(PYTHON_EXE),python3)

picture-paths: $(PATHS_DIR)/paths.png

$(PATHS_DIR)/paths.png: $(FLOW_DIR)/final/final.def $(FLOW_DIR)/final/final_slow.spef $(FUNC_SDC) \
                        scripts/worst_paths.tcl scripts/picture_paths.py
	rm -rf $(PATHS_DIR) && mkdir -p $(PATHS_DIR)
	WORST_PATHS_DIR=$(PATHS_DIR) WORST_PATHS_COUNT=$(PATHS_COUNT) $(OPEN_ROAD) -threads $(THREADS) -no_splash -exit \
	  scripts/worst_paths.tcl > $(PATHS_DIR)/worst_paths.log 2>&1 || { tail -n 5 $(PATHS_DIR)/worst_paths.log; exit 1; }
	$(call check_pnr_log,$(PATHS_DIR)/worst_paths.log)
	$(PATHS_PYTHON) scripts/picture_paths.py --def $(FLOW_DIR)/final/final.def --lef $(TECH_LEF) $(CELL_LEFS) \
	  --paths $(PATHS_DIR)/paths_func_slow_max.rpt --count $(PATHS_COUNT) --picture $@ --report $(PATHS_DIR)/paths.rpt
	head -n 11 $(PATHS_DIR)/paths.rpt
	test -s $@

# CONGESTION AT GLOBAL ROUTE
# The global-route stage's first route is repeated on its input with the
# same adjustments, and each gcell is coloured by the share of its busiest
# layer's tracks that the route guides take.
CONGESTION_DIR := $(FLOW_DIR)/picture_congestion

picture-congestion: $(CONGESTION_DIR)/congestion.png

$(CONGESTION_DIR)/congestion.png: $(FLOW_DIR)/repair/repair.odb $(FLOW_DIR)/global_route/global_route.odb \
                                  scripts/congestion_guides.tcl scripts/picture_congestion.py flow/settings.tcl
	rm -rf $(CONGESTION_DIR) && mkdir -p $(CONGESTION_DIR)
	CONGESTION_DIR=$(CONGESTION_DIR) $(call run_pnr,scripts/congestion_guides.tcl,$(CONGESTION_DIR)/guides.log) \
	  || { tail -n 5 $(CONGESTION_DIR)/guides.log; exit 1; }
	$(call check_pnr_log,$(CONGESTION_DIR)/guides.log)
	$(PATHS_PYTHON) scripts/picture_congestion.py --def $(PLACED_DIR)/placed.def --lef $(TECH_LEF) $(CELL_LEFS) \
	  --guides $(CONGESTION_DIR)/route.guide --layers $(CONGESTION_DIR)/layers.tsv \
	  --title "global route, $(GRADE)" --picture $@ --report $(CONGESTION_DIR)/congestion.rpt
	cat $(CONGESTION_DIR)/congestion.rpt

.DEFAULT_GOAL := $(grade_pins_default_goal)
