# The Makefile may read this fragment ahead of its own first target, so the
# default goal is restored at the end.
backend_default_goal := $(.DEFAULT_GOAL)

# CLOCK TREE TO GDS
# The back end starts from the scan-stitched database.
BACKEND_START ?= $(FLOW_DIR)/stitch/stitched.odb

# The tool layer names the options that bound skew in its tree builder.
CTS_TOOL_OPTIONS ?=

CTS_DIR          := $(FLOW_DIR)/cts
REPAIR_DIR       := $(FLOW_DIR)/repair
GROUTE_DIR       := $(FLOW_DIR)/global_route
RECOVER_DIR      := $(FLOW_DIR)/recover_power
DROUTE_DIR       := $(FLOW_DIR)/detail_route
FILL_DIR         := $(FLOW_DIR)/fill
FINAL_DIR        := $(FLOW_DIR)/final
GDS_DIR          := $(FLOW_DIR)/gds
CLOCK_REPORT_DIR := $(FLOW_DIR)/clock_report

BACKEND_COMMON = flow/settings.tcl flow/open_backend.tcl $(POWER_STEPS_HOOK) $(FUNC_SDC) $(SHIFT_SDC)
GDS_PYTHON    ?= $(or $(PYTHON_EXE),python3)
CELL_GDS      := $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                 $(KIT_DIR)/sg13g2_sram/gds/$(LINE_MACRO).gds \
                 $(KIT_DIR)/sg13g2_sram/gds/$(LEVEL_MACRO).gds
LAYER_MAP     := $(PLATFORM_DIR)/sg13g2.map

# The kit's rule decks read pin shapes on datatype 2 and labels on 25.
PIN_DATATYPE   := 2
LABEL_DATATYPE := 25

export BACKEND_START CTS_TOOL_OPTIONS

.PHONY: cts cts-fanout-bad repair global-route recover-power detail-route fill final gds clock-report

# CLOCK TREE
cts: $(CTS_DIR)/cts.odb

$(KEY_DIR)/cts: $(BACKEND_START) FORCE
	@$(KEY) $@ $(BACKEND_START) flow/cts.tcl $(BACKEND_COMMON) -- $(THREADS) $(CTS_TOOL_OPTIONS)

$(CTS_DIR)/cts.odb: $(KEY_DIR)/cts
	rm -rf $(CTS_DIR) && mkdir -p $(CTS_DIR)
	$(call timed,$(CTS_DIR),$(call run_pnr,flow/cts.tcl,$(CTS_DIR)/cts.log))
	$(call check_pnr_log,$(CTS_DIR)/cts.log)
	cat $(CTS_DIR)/clocks.rpt $(CTS_DIR)/summary.rpt

# The stage must stop on a clock net that drives more pins than the kit's
# fanout limit. The case moves a ninth clock pin onto a full net.
cts-fanout-bad: $(BACKEND_START)
	rm -rf $(CTS_DIR)_bad && mkdir -p $(CTS_DIR)_bad
	! CTS_OUT_DIR=$(CTS_DIR)_bad CTS_EDIT=tests/cases/clock_fanout_over.tcl \
	  $(call run_pnr,flow/cts.tcl,$(CTS_DIR)_bad/cts.log)
	grep "clock fanout case:" $(CTS_DIR)_bad/cts.log
	grep "cts: .* drives 9 pins" $(CTS_DIR)_bad/cts.log

# TIMING REPAIR AFTER THE TREE
repair: $(REPAIR_DIR)/repair.odb

$(KEY_DIR)/repair: $(CTS_DIR)/cts.odb FORCE
	@$(KEY) $@ $(CTS_DIR)/cts.odb flow/repair.tcl $(BACKEND_COMMON) -- $(THREADS)

$(REPAIR_DIR)/repair.odb: $(KEY_DIR)/repair
	rm -rf $(REPAIR_DIR) && mkdir -p $(REPAIR_DIR)
	$(call timed,$(REPAIR_DIR),$(call run_pnr,flow/repair.tcl,$(REPAIR_DIR)/repair.log))
	$(call check_pnr_log,$(REPAIR_DIR)/repair.log)
	cat $(REPAIR_DIR)/summary.rpt

# GLOBAL ROUTE AND ANTENNAS
global-route: $(GROUTE_DIR)/global_route.odb

$(KEY_DIR)/global_route: $(REPAIR_DIR)/repair.odb FORCE
	@$(KEY) $@ $(REPAIR_DIR)/repair.odb flow/global_route.tcl $(BACKEND_COMMON) -- $(THREADS)

$(GROUTE_DIR)/global_route.odb: $(KEY_DIR)/global_route
	rm -rf $(GROUTE_DIR) && mkdir -p $(GROUTE_DIR)
	$(call timed,$(GROUTE_DIR),$(call run_pnr,flow/global_route.tcl,$(GROUTE_DIR)/global_route.log))
	$(call check_pnr_log,$(GROUTE_DIR)/global_route.log)
	cat $(GROUTE_DIR)/summary.rpt

# POWER RECOVERY
recover-power: $(RECOVER_DIR)/recover_power.odb

$(KEY_DIR)/recover_power: $(GROUTE_DIR)/global_route.odb FORCE
	@$(KEY) $@ $(GROUTE_DIR)/global_route.odb flow/recover_power.tcl $(BACKEND_COMMON) -- $(THREADS)

$(RECOVER_DIR)/recover_power.odb: $(KEY_DIR)/recover_power
	rm -rf $(RECOVER_DIR) && mkdir -p $(RECOVER_DIR)
	$(call timed,$(RECOVER_DIR),$(call run_pnr,flow/recover_power.tcl,$(RECOVER_DIR)/recover_power.log))
	$(call check_pnr_log,$(RECOVER_DIR)/recover_power.log)
	paste $(RECOVER_DIR)/sizes_before.rpt $(RECOVER_DIR)/sizes_after.rpt
	cat $(RECOVER_DIR)/summary.rpt

# DETAILED ROUTE
detail-route: $(DROUTE_DIR)/detail_route.odb

$(KEY_DIR)/detail_route: $(RECOVER_DIR)/recover_power.odb FORCE
	@$(KEY) $@ $(RECOVER_DIR)/recover_power.odb flow/detail_route.tcl $(BACKEND_COMMON) -- $(THREADS)

$(DROUTE_DIR)/detail_route.odb: $(KEY_DIR)/detail_route
	rm -rf $(DROUTE_DIR) && mkdir -p $(DROUTE_DIR)
	$(call timed,$(DROUTE_DIR),$(call run_pnr,flow/detail_route.tcl,$(DROUTE_DIR)/detail_route.log))
	$(call check_pnr_log,$(DROUTE_DIR)/detail_route.log)
	cat $(DROUTE_DIR)/summary.rpt

# FILL
fill: $(FILL_DIR)/fill.odb

$(KEY_DIR)/fill: $(DROUTE_DIR)/detail_route.odb FORCE
	@$(KEY) $@ $(DROUTE_DIR)/detail_route.odb flow/fill.tcl $(BACKEND_COMMON) -- $(THREADS)

$(FILL_DIR)/fill.odb: $(KEY_DIR)/fill
	rm -rf $(FILL_DIR) && mkdir -p $(FILL_DIR)
	$(call timed,$(FILL_DIR),$(call run_pnr,flow/fill.tcl,$(FILL_DIR)/fill.log))
	$(call check_pnr_log,$(FILL_DIR)/fill.log)
	cat $(FILL_DIR)/summary.rpt

# FINAL DATABASE
# The open extractor and timer, which sign-off runs, read the final DEF. Each
# mode is timed at each corner in a session of its own.
OPEN_ROAD := openroad
TIMING_MODES   := func shift
TIMING_CORNERS := slow typ fast

final: $(FINAL_DIR)/final.def

$(KEY_DIR)/final: $(FILL_DIR)/fill.odb FORCE
	@$(KEY) $@ $(FILL_DIR)/fill.odb flow/final.tcl flow/extract.tcl flow/corner_timing.tcl $(BACKEND_COMMON) \
	  -- $(THREADS) $(TIMING_MODES) $(TIMING_CORNERS)

$(FINAL_DIR)/final.def: $(KEY_DIR)/final
	rm -rf $(FINAL_DIR) && mkdir -p $(FINAL_DIR)
	$(call timed,$(FINAL_DIR),$(call run_pnr,flow/final.tcl,$(FINAL_DIR)/final.log))
	$(call check_pnr_log,$(FINAL_DIR)/final.log)
	$(OPEN_ROAD) -threads $(THREADS) -no_splash -exit flow/extract.tcl > $(FINAL_DIR)/extract.log 2>&1
	for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	  TIMING_MODE=$$mode TIMING_CORNER=$$corner $(OPEN_ROAD) -threads $(THREADS) -no_splash -exit \
	    flow/corner_timing.tcl > $(FINAL_DIR)/timing_$${mode}_$$corner.log 2>&1 || exit 1; \
	  $(call check_pnr_log,$(FINAL_DIR)/timing_$${mode}_$$corner.log); \
	  cat $(FINAL_DIR)/timing_$${mode}_$$corner.rpt >> $(FINAL_DIR)/timing.rpt; \
	done; done
	cat $(FINAL_DIR)/summary.rpt $(FINAL_DIR)/timing.rpt

# GDS
gds: $(GDS_DIR)/$(DESIGN_TOP).gds

$(KEY_DIR)/gds: $(FINAL_DIR)/final.def FORCE
	@$(KEY) $@ $(FINAL_DIR)/final.def flow/gds_merge.py $(TECH_LEF) $(CELL_LEFS) $(CELL_GDS) $(LAYER_MAP) \
	  -- $(PIN_DATATYPE) $(LABEL_DATATYPE)

$(GDS_DIR)/$(DESIGN_TOP).gds: $(KEY_DIR)/gds
	rm -rf $(GDS_DIR) && mkdir -p $(GDS_DIR)
	$(call timed,$(GDS_DIR),$(GDS_PYTHON) flow/gds_merge.py --def $(FINAL_DIR)/final.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) --gds $(CELL_GDS) --map $(LAYER_MAP) --top $(DESIGN_TOP) \
	  --pin-datatype $(PIN_DATATYPE) --label-datatype $(LABEL_DATATYPE) --out $@ > $(GDS_DIR)/gds_merge.log 2>&1)
	cat $(GDS_DIR)/gds_merge.log

# CLOCK REPORT
# Insertion delay and skew of each tree at the slow and fast corners, macros
# included, and the worst paths that the clocking decides.
clock-report: $(CLOCK_REPORT_DIR)/clock_latency.rpt

$(KEY_DIR)/clock_report: $(FINAL_DIR)/final.def FORCE
	@$(KEY) $@ $(FINAL_DIR)/final.odb $(FINAL_DIR)/final.spef flow/clock_report.tcl $(BACKEND_COMMON) -- $(THREADS)

$(CLOCK_REPORT_DIR)/clock_latency.rpt: $(KEY_DIR)/clock_report
	rm -rf $(CLOCK_REPORT_DIR) && mkdir -p $(CLOCK_REPORT_DIR)
	$(call timed,$(CLOCK_REPORT_DIR),$(call run_pnr,flow/clock_report.tcl,$(CLOCK_REPORT_DIR)/clock_report.log))
	$(call check_pnr_log,$(CLOCK_REPORT_DIR)/clock_report.log)
	cat $(CLOCK_REPORT_DIR)/clock_latency.rpt $(CLOCK_REPORT_DIR)/clock_paths.rpt

.DEFAULT_GOAL := $(backend_default_goal)
