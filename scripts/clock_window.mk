# The Makefile may read this fragment ahead of its own first target, so the
# default goal is restored at the end.
clock_window_default_goal := $(.DEFAULT_GOAL)

ANALYSIS_DIR ?= $(FLOW_DIR)/analysis
SIGNOFF_DIR  ?= $(GRADE_BUILD)/signoff

.PHONY: clock-window clock-window-bad

# PIN WINDOW BETWEEN THE CLOCKS
# The skew between clk_core and clk_axil at the pins that the crossings
# tolerate each way, with the window the constraints charge taken out, at
# every corner on the routed database. The open timer runs it, as the final
# stage's timing does, and its worst paths are held to the sign-off's table.
CLOCK_WINDOW_DIR     := $(ANALYSIS_DIR)/clock_window
CLOCK_WINDOW_CORNERS := slow typ fast
CLOCK_WINDOW_TABLES  := $(CLOCK_WINDOW_CORNERS:%=$(CLOCK_WINDOW_DIR)/window_%.tsv)

# The integration notes hold the pins within 100 ps, and the functional
# constraints charge the same window as pin_window, both in ns.
CLOCK_WINDOW_REQUIRED ?= 0.1
CLOCK_WINDOW_CHARGED  := 0.1

CLOCK_WINDOW_SIGNOFF = $(SIGNOFF_DIR)/timing/func
CLOCK_WINDOW_SLOW    = --corner slow $(CLOCK_WINDOW_DIR)/window_slow.tsv $(CLOCK_WINDOW_SIGNOFF)/slow_1p08V_125C/sta.tsv
CLOCK_WINDOW_TYP     = --corner typ $(CLOCK_WINDOW_DIR)/window_typ.tsv $(CLOCK_WINDOW_SIGNOFF)/typ_1p20V_25C/sta.tsv
CLOCK_WINDOW_FAST    = --corner fast $(CLOCK_WINDOW_DIR)/window_fast.tsv $(CLOCK_WINDOW_SIGNOFF)/fast_1p32V_m40C/sta.tsv
CLOCK_WINDOW_CHECK   = python3 scripts/clock_window.py --charged $(CLOCK_WINDOW_CHARGED)

# The final stage writes each corner's parasitics with its DEF.
$(FINAL_DIR)/final_%.spef: $(FINAL_DIR)/final.def ;

$(CLOCK_WINDOW_DIR)/window_%.tsv: $(FINAL_DIR)/final.def $(FINAL_DIR)/final_%.spef scripts/clock_window.tcl \
                                  $(FUNC_SDC) flow/settings.tcl
	mkdir -p $(CLOCK_WINDOW_DIR)
	CLOCK_WINDOW_DIR=$(CLOCK_WINDOW_DIR) CLOCK_WINDOW_CORNER=$* openroad -threads $(THREADS) -no_splash -exit \
	  scripts/clock_window.tcl > $(CLOCK_WINDOW_DIR)/window_$*.log 2>&1 || { tail -n 3 $(CLOCK_WINDOW_DIR)/window_$*.log; exit 1; }

clock-window: $(CLOCK_WINDOW_TABLES)
	$(CLOCK_WINDOW_CHECK) --required $(CLOCK_WINDOW_REQUIRED) $(CLOCK_WINDOW_SLOW) $(CLOCK_WINDOW_TYP) $(CLOCK_WINDOW_FAST) \
	  > $(CLOCK_WINDOW_DIR)/clock_window.rpt; status=$$?; cat $(CLOCK_WINDOW_DIR)/clock_window.rpt; exit $$status

# The check must fail when the pins must be held to 400 ps, and on a fast
# table that lacks the crossing hold of the window removed.
clock-window-bad: $(CLOCK_WINDOW_TABLES)
	rm -rf $(CLOCK_WINDOW_DIR)_bad && mkdir -p $(CLOCK_WINDOW_DIR)_bad
	! $(CLOCK_WINDOW_CHECK) --required 0.4 $(CLOCK_WINDOW_SLOW) $(CLOCK_WINDOW_TYP) $(CLOCK_WINDOW_FAST) \
	  > $(CLOCK_WINDOW_DIR)_bad/required.rpt
	grep "^FAIL" $(CLOCK_WINDOW_DIR)_bad/required.rpt
	grep -q "^FAIL fast: clk_axil later than clk_core tolerates .* less than the 0.400 ns required" \
	  $(CLOCK_WINDOW_DIR)_bad/required.rpt
	sed -f tests/cases/clock_window_missing.sed $(CLOCK_WINDOW_DIR)/window_fast.tsv > $(CLOCK_WINDOW_DIR)_bad/window_fast.tsv
	! $(CLOCK_WINDOW_CHECK) --required $(CLOCK_WINDOW_REQUIRED) \
	  --corner fast $(CLOCK_WINDOW_DIR)_bad/window_fast.tsv $(CLOCK_WINDOW_SIGNOFF)/fast_1p32V_m40C/sta.tsv \
	  > $(CLOCK_WINDOW_DIR)_bad/missing.rpt
	cat $(CLOCK_WINDOW_DIR)_bad/missing.rpt
	grep -q "^FAIL fast: missing crossing unwindowed hold clk_axil clk_core" $(CLOCK_WINDOW_DIR)_bad/missing.rpt

.DEFAULT_GOAL := $(clock_window_default_goal)
