DESIGN_TOP := parrotlet_hdr
include flow/grades.mk
FLOW_DIR   ?= $(GRADE_BUILD)/flow
THREADS    := 4
RTL_FILES  ?= $(sort $(wildcard rtl/*.sv))

# PROCESS KIT
# Each view comes from the open flow's platform where it has one, else from
# the kit, so that layout and sign-off read the same files.
PDK_ROOT     ?= /opt/pdk
FLOW_HOME    ?= /opt/orfs/flow
KIT_DIR      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
LINE_MACRO   := RM_IHPSG13_1P_512x64_c2_bm_bist
LEVEL_MACRO  := RM_IHPSG13_1P_512x32_c2_bm_bist
view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2) $(KIT_DIR)/$(3)/$(1)/$(2)))

TECH_LEF     := $(call view,lef,sg13g2_tech.lef,sg13g2_stdcell)
CELL_LEFS    := $(call view,lef,sg13g2_stdcell.lef,sg13g2_stdcell) \
                $(call view,lef,$(LINE_MACRO).lef,sg13g2_sram) \
                $(call view,lef,$(LEVEL_MACRO).lef,sg13g2_sram)
# The macros' views come last, since the first Liberty file sets the units.
SLOW_LIBERTY := $(call view,lib,sg13g2_stdcell_slow_1p08V_125C.lib,sg13g2_stdcell) \
                $(call view,lib,$(LINE_MACRO)_slow_1p08V_125C.lib,sg13g2_sram) \
                $(call view,lib,$(LEVEL_MACRO)_slow_1p08V_125C.lib,sg13g2_sram)

# CONSTRAINTS
SHIFT_SDC := constraints/parrotlet_hdr_shift.sdc

# STAGES
SYNTH_DIR         := $(FLOW_DIR)/synth
EQUIV_DIR         := $(FLOW_DIR)/equiv
FLOORPLAN_DIR     := $(FLOW_DIR)/floorplan
SCAN_DIR          := $(FLOW_DIR)/scan
GRID_DIR          := $(FLOW_DIR)/grid
GLOBAL_DIR        := $(FLOW_DIR)/global_place
NETLIST_DIR       := $(FLOW_DIR)/placed_netlist
EQUIV_PLACED_DIR  := $(FLOW_DIR)/equiv_placed
SPARES_DIR        := $(FLOW_DIR)/spares
PLACED_DIR        := $(FLOW_DIR)/placed
TIMING_DIR        := $(FLOW_DIR)/timing
PICTURE_DIR       := $(FLOW_DIR)/picture
KEY_DIR           := $(FLOW_DIR)/keys
SIGNOFF_EARLY_DIR := $(FLOW_DIR)/signoff-early
SIGNOFF_BENCH_DIR := $(GRADE_BUILD)/signoff-bench

EQUIV_BUDGET_S ?= 1200

# The placed netlist is compared in the functional mode. Its scan outputs are
# left out, because the RTL ties them to zero and stitching connects them to
# the last flop of each chain.
SCAN_HELD_PORTS   := scan_en=0 test_mode=0
SCAN_OUTPUT_PORTS := scan_out

export DESIGN_TOP FLOW_DIR THREADS RTL_FILES TECH_LEF CELL_LEFS SLOW_LIBERTY PLATFORM_DIR
export SYNTH_DIR EQUIV_BUDGET_S

include tools/tools.mk
include flow/scan.mk
include flow/backend.mk
include flow/handoff.mk
include flow/release_views.mk
include flow/integration.mk
include flow/eco_layout.mk
include scripts/xcheck.mk
include scripts/shadow_hold.mk
include scripts/mutant_proof.mk
include scripts/analysis.mk
include scripts/power.mk
include scripts/scan_enable.mk
include scripts/clock_window.mk
include scripts/clock_tree_report.mk
include scripts/picture_units.mk
include scripts/gating_audit.mk
include scripts/picture_macro_supply.mk
include scripts/spare_cells.mk
include scripts/grade_pins.mk
include scripts/variant_pins.mk
include scripts/grade_area.mk
include scripts/grade_budget.mk
include eco/eco.mk

KEY          := python3 flow/stage_key.py
STAGE_COMMON := flow/settings.tcl flow/open_stage.tcl $(POWER_STEPS_HOOK) $(FUNC_SDC)

# $(call timed,DIR,COMMAND): runs the command and keeps its wall time in DIR/runtime_ms
timed = start=$$(date +%s%N); $(2); status=$$?; echo $$((($$(date +%s%N) - start) / 1000000)) > $(1)/runtime_ms; exit $$status

# A failed step leaves no result behind, so the next run repeats it.
.DELETE_ON_ERROR:

.PHONY: all model signoff grade-signoff synth equiv floorplan scan grid global-place spares placed-netlist equiv-placed place timing picture \
        check-floorplan check-floorplan-bad check-outline-bad check-constraints model-test signoff-bench signoff-early \
        ci ci-flow $(CI_BUILDS:%=ci-build-%) clean-flow FORCE
FORCE:

all: timing picture

.DEFAULT_GOAL := all

# SYNTHESIS
synth: $(SYNTH_DIR)/synth.v

$(KEY_DIR)/synth: FORCE
	@$(KEY) $@ $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SYNTH_SDC) -- $(SLOW_LIBERTY) $(CELL_LEFS) $(THREADS)

$(SYNTH_DIR)/synth.v: $(KEY_DIR)/synth
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(call timed,$(SYNTH_DIR),$(call run_synth,$(SYNTH_DIR)/synth.log))
	python3 flow/cell_count.py $(SYNTH_DIR)/cell_usage.rpt > $(SYNTH_DIR)/cells.rpt
	cat $(SYNTH_DIR)/cells.rpt

# EQUIVALENCE
equiv: $(EQUIV_DIR)/passed

$(KEY_DIR)/equiv: $(SYNTH_DIR)/synth.v FORCE
	@$(KEY) $@ $(SYNTH_DIR)/synth.v $(RTL_FILES) tools/equiv.sh -- $(SLOW_LIBERTY) $(THREADS) $(EQUIV_BUDGET_S)

$(EQUIV_DIR)/passed: $(KEY_DIR)/equiv
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)
	$(call timed,$(EQUIV_DIR),$(call run_equiv,$(EQUIV_DIR)/work,$(SYNTH_DIR)/synth.v))
	touch $@

# FLOORPLAN
floorplan: $(FLOORPLAN_DIR)/floorplan.odb

$(KEY_DIR)/floorplan: $(SYNTH_DIR)/synth.v FORCE
	@$(KEY) $@ $(SYNTH_DIR)/synth.v flow/floorplan.tcl $(STAGE_COMMON) -- $(THREADS)

$(FLOORPLAN_DIR)/floorplan.odb: $(KEY_DIR)/floorplan
	rm -rf $(FLOORPLAN_DIR) && mkdir -p $(FLOORPLAN_DIR)
	$(call timed,$(FLOORPLAN_DIR),$(call run_pnr,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log))
	$(call check_pnr_log,$(FLOORPLAN_DIR)/floorplan.log)

# SCAN SWAP
scan: $(SCAN_DIR)/scan_swap.odb

$(KEY_DIR)/scan: $(FLOORPLAN_DIR)/floorplan.odb FORCE
	@$(KEY) $@ $(FLOORPLAN_DIR)/floorplan.odb flow/scan_swap.tcl $(STAGE_COMMON) -- $(THREADS)

$(SCAN_DIR)/scan_swap.odb: $(KEY_DIR)/scan
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	$(call timed,$(SCAN_DIR),$(call run_pnr,flow/scan_swap.tcl,$(SCAN_DIR)/scan_swap.log))
	$(call check_pnr_log,$(SCAN_DIR)/scan_swap.log)

# POWER GRID
grid: $(GRID_DIR)/grid.odb

$(KEY_DIR)/grid: $(SCAN_DIR)/scan_swap.odb FORCE
	@$(KEY) $@ $(SCAN_DIR)/scan_swap.odb flow/power_grid.tcl $(STAGE_COMMON) -- $(THREADS)

$(GRID_DIR)/grid.odb: $(KEY_DIR)/grid
	rm -rf $(GRID_DIR) && mkdir -p $(GRID_DIR)
	$(call timed,$(GRID_DIR),$(call run_pnr,flow/power_grid.tcl,$(GRID_DIR)/grid.log))
	$(call check_pnr_log,$(GRID_DIR)/grid.log)

# GLOBAL PLACEMENT
global-place: $(GLOBAL_DIR)/global_place.odb

$(KEY_DIR)/global_place: $(GRID_DIR)/grid.odb FORCE
	@$(KEY) $@ $(GRID_DIR)/grid.odb flow/global_place.tcl $(STAGE_COMMON) -- $(THREADS)

$(GLOBAL_DIR)/global_place.odb: $(KEY_DIR)/global_place
	rm -rf $(GLOBAL_DIR) && mkdir -p $(GLOBAL_DIR)
	$(call timed,$(GLOBAL_DIR),$(call run_pnr,flow/global_place.tcl,$(GLOBAL_DIR)/global_place.log))
	$(call check_pnr_log,$(GLOBAL_DIR)/global_place.log)

# NETLIST AT GLOBAL PLACEMENT
placed-netlist: $(NETLIST_DIR)/global_place.v

$(KEY_DIR)/placed_netlist: $(GLOBAL_DIR)/global_place.odb FORCE
	@$(KEY) $@ $(GLOBAL_DIR)/global_place.odb flow/write_netlist.tcl $(STAGE_COMMON) -- $(THREADS)

$(NETLIST_DIR)/global_place.v: $(KEY_DIR)/placed_netlist
	rm -rf $(NETLIST_DIR) && mkdir -p $(NETLIST_DIR)
	$(call timed,$(NETLIST_DIR),$(call run_pnr,flow/write_netlist.tcl,$(NETLIST_DIR)/write_netlist.log))
	$(call check_pnr_log,$(NETLIST_DIR)/write_netlist.log)

# EQUIVALENCE AT GLOBAL PLACEMENT
# Detailed placement only moves cells, so this is the last netlist of the CI flow.
equiv-placed: $(EQUIV_PLACED_DIR)/passed

$(KEY_DIR)/equiv_placed: $(NETLIST_DIR)/global_place.v FORCE
	@$(KEY) $@ $(NETLIST_DIR)/global_place.v $(SYNTH_DIR)/synth.v $(RTL_FILES) tools/equiv.sh \
	  -- $(SLOW_LIBERTY) $(THREADS) $(EQUIV_BUDGET_S) $(SCAN_HELD_PORTS) $(SCAN_OUTPUT_PORTS)

$(EQUIV_PLACED_DIR)/passed: $(KEY_DIR)/equiv_placed
	rm -rf $(EQUIV_PLACED_DIR) && mkdir -p $(EQUIV_PLACED_DIR)
	$(call timed,$(EQUIV_PLACED_DIR),$(call run_equiv,$(EQUIV_PLACED_DIR)/work,$(NETLIST_DIR)/global_place.v,$(SCAN_HELD_PORTS),$(SCAN_OUTPUT_PORTS)))
	touch $@

# SPARE CELLS
spares: $(SPARES_DIR)/spares.odb

$(KEY_DIR)/spares: $(GLOBAL_DIR)/global_place.odb FORCE
	@$(KEY) $@ $(GLOBAL_DIR)/global_place.odb flow/spare_cells.tcl $(STAGE_COMMON) -- $(THREADS)

$(SPARES_DIR)/spares.odb: $(KEY_DIR)/spares
	rm -rf $(SPARES_DIR) && mkdir -p $(SPARES_DIR)
	$(call timed,$(SPARES_DIR),$(call run_pnr,flow/spare_cells.tcl,$(SPARES_DIR)/spares.log))
	$(call check_pnr_log,$(SPARES_DIR)/spares.log)
	tail -n 24 $(SPARES_DIR)/spares.rpt

# DETAILED PLACEMENT
place: $(PLACED_DIR)/placed.odb

$(KEY_DIR)/placed: $(SPARES_DIR)/spares.odb FORCE
	@$(KEY) $@ $(SPARES_DIR)/spares.odb flow/detail_place.tcl $(STAGE_COMMON) -- $(THREADS)

$(PLACED_DIR)/placed.odb: $(KEY_DIR)/placed
	rm -rf $(PLACED_DIR) && mkdir -p $(PLACED_DIR)
	$(call timed,$(PLACED_DIR),$(call run_pnr,flow/detail_place.tcl,$(PLACED_DIR)/placed.log))
	$(call check_pnr_log,$(PLACED_DIR)/placed.log)

# TIMING AT PLACEMENT
timing: $(TIMING_DIR)/placed_timing.rpt

$(KEY_DIR)/timing: $(PLACED_DIR)/placed.odb FORCE
	@$(KEY) $@ $(PLACED_DIR)/placed.odb flow/timing_report.tcl flow/check_constraints.tcl $(STAGE_COMMON) $(SHIFT_SDC) -- $(THREADS)

$(TIMING_DIR)/placed_timing.rpt: $(KEY_DIR)/timing
	rm -rf $(TIMING_DIR) && mkdir -p $(TIMING_DIR)
	$(call timed,$(TIMING_DIR),$(call run_pnr,flow/timing_report.tcl,$(TIMING_DIR)/timing.log))
	$(call check_pnr_log,$(TIMING_DIR)/timing.log)
	head -n 24 $(TIMING_DIR)/summary.rpt

# Each mode's constraints are read on the placed design in a session of its
# own. An unconstrained endpoint or a name that matches nothing fails.
check-constraints: $(TIMING_DIR)/constraints_func.rpt $(TIMING_DIR)/constraints_shift.rpt

$(TIMING_DIR)/constraints_%.rpt: $(TIMING_DIR)/placed_timing.rpt
	CHECK_MODE=$* $(call run_pnr,flow/check_constraints.tcl,$(TIMING_DIR)/constraints_$*.log)
	$(call check_pnr_log,$(TIMING_DIR)/constraints_$*.log)

# PICTURE
picture: $(PICTURE_DIR)/placed.png

$(KEY_DIR)/picture: $(PLACED_DIR)/placed.odb FORCE
	@$(KEY) $@ $(PLACED_DIR)/placed.def flow/picture.tcl flow/settings.tcl

# The layout tool draws no pictures, so the open one reads the placed DEF.
$(PICTURE_DIR)/placed.png: $(KEY_DIR)/picture
	rm -rf $(PICTURE_DIR) && mkdir -p $(PICTURE_DIR)
	QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit flow/picture.tcl > $(PICTURE_DIR)/picture.log 2>&1

# ROUTING TRIAL
# Routes the placed design, without a clock tree, to show that the macro pins
# can be reached. The routed database stays in its own folder.
ROUTE_TRIAL_DIR := $(FLOW_DIR)/route_trial

.PHONY: route-trial
route-trial: $(PLACED_DIR)/placed.odb
	rm -rf $(ROUTE_TRIAL_DIR) && mkdir -p $(ROUTE_TRIAL_DIR)
	$(call timed,$(ROUTE_TRIAL_DIR),$(call run_pnr,flow/route_trial.tcl,$(ROUTE_TRIAL_DIR)/route_trial.log))
	$(call check_pnr_log,$(ROUTE_TRIAL_DIR)/route_trial.log)
	cat $(ROUTE_TRIAL_DIR)/summary.rpt

# FLOORPLAN AND SCAN TARGETS
# The check reads the targets and macro places that the floorplan stage
# resolved for this variant from its report.
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --settings flow/settings.tcl --report $(FLOORPLAN_DIR)/floorplan.rpt \
                  --lef $(TECH_LEF) $(CELL_LEFS)

check-floorplan: $(PLACED_DIR)/placed.odb
	$(FLOORPLAN_CHECK) --def $(PLACED_DIR)/placed.def --start $(GRID_DIR)/grid.def

# The check must fail on a placed design that breaks the targets, and on
# this variant's placed design with the level memory moved 40 um west.
FLOORPLAN_MOVED_MACRO := u_level_memory.u_sram.u_macro

check-floorplan-bad: $(PLACED_DIR)/placed.odb
	! $(FLOORPLAN_CHECK) --def tests/cases/floorplan_bad.def > $(FLOW_DIR)/floorplan_bad.log 2>&1
	cat $(FLOW_DIR)/floorplan_bad.log
	grep -q "FAIL pin_sides" $(FLOW_DIR)/floorplan_bad.log
	grep -q "FAIL macro_orientation" $(FLOW_DIR)/floorplan_bad.log
	grep -q "FAIL scan_flops" $(FLOW_DIR)/floorplan_bad.log
	python3 scripts/move_macro.py --def $(PLACED_DIR)/placed.def --macro $(FLOORPLAN_MOVED_MACRO) --dx -40 \
	  --out $(FLOW_DIR)/floorplan_moved.def
	! $(FLOORPLAN_CHECK) --def $(FLOW_DIR)/floorplan_moved.def --start $(GRID_DIR)/grid.def > $(FLOW_DIR)/floorplan_moved.log 2>&1
	cat $(FLOW_DIR)/floorplan_moved.log
	grep -qF "FAIL macro_orientation: $(FLOORPLAN_MOVED_MACRO) stands at" $(FLOW_DIR)/floorplan_moved.log

# The floorplan must stop on an outline that leaves the starting utilization.
check-outline-bad: $(SYNTH_DIR)/synth.v
	! FLOORPLAN_EDIT=$(GRADE_OUTLINE_BAD) \
	  $(call run_pnr,flow/floorplan.tcl,$(FLOW_DIR)/outline_bad.log)
	grep "starting utilization" $(FLOW_DIR)/outline_bad.log
	grep -q "utilization .* is outside $(GRADE_UTILIZATION_PCT) % +- 1 points" $(FLOW_DIR)/outline_bad.log

# SIGN-OFF
# Every run writes to a folder of its own, which the command empties first.
signoff-bench: $(FUNC_SDC) $(GRADE_DESIGN)
	mkdir -p $(SIGNOFF_BENCH_DIR)
	signoff run $(GRADE_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_BENCH_DIR)

signoff-early: $(PLACED_DIR)/placed.odb
	mkdir -p $(SIGNOFF_EARLY_DIR)
	signoff run $(GRADE_CONFIG) -j $(THREADS) --early $(PLACED_DIR)/placed.def --out $(SIGNOFF_EARLY_DIR)

# CI
model-test:
	python3 -m pytest -q model/

# The bench cases are generated files and are committed with their generator.
model:
	python3 model/gen_cases.py

ci-flow: equiv equiv-placed timing check-constraints check-floorplan check-floorplan-bad check-outline-bad signoff-early \
         spare-cells-placed spare-cells-placed-bad

# The three builds run side by side, each in its own folder and with its own
# make, whose steps keep their order and stop at the first failure. Each
# build's output is printed whole when it ends, and a failure in any of them
# fails the run.
CI_BUILDS := 120 140 compact

ci:
	$(MAKE) -j $(words $(CI_BUILDS)) --output-sync=recurse $(CI_BUILDS:%=ci-build-%)

ci-build-120:
	$(MAKE) model-test
	$(MAKE) shadow-hold shadow-hold-bad
	$(MAKE) mutant-proof mutant-proof-bad
	$(MAKE) signoff-bench
	$(MAKE) eco-model-test
	$(MAKE) eco-bench
	$(MAKE) grade-pins-bad variant-pins variant-pins-bad
	$(MAKE) ci-flow

ci-build-140:
	$(GRADE_MAKE) GRADE=140 signoff-bench
	$(GRADE_MAKE) GRADE=140 ci-flow

ci-build-compact:
	$(GRADE_MAKE) GRADE=compact ci-flow

# SIGN-OFF
# The three variants are signed off side by side, each with its ECO, after
# the patched copy that every ECO reads is made. Each variant's log is
# printed when it ends. Then the variants are held to each other: the grades
# to the same pins and pin order in their committed views, the compact
# derivative to the same pins on the same edges in the same order and the
# same straps, and the 140 MHz grade's synthesized cell area within 5 % of
# the 120 MHz grade's.
signoff:
	$(MAKE) eco-copy
	status=0; \
	$(MAKE) -j 3 $(GRADES:%=signoff-grade-%) || status=1; \
	$(MAKE) grade-pins variant-pins variant-pins-bad || status=1; \
	$(GRADE_MAKE) GRADE=140 grade-area grade-area-bad || status=1; \
	exit $$status

# A grade's run has a make of its own, one step at a time.
signoff-grade-%:
	mkdir -p build
	$(GRADE_MAKE) -j 1 GRADE=$* grade-signoff > build/signoff-grade-$*.log 2>&1; status=$$?; \
	cat build/signoff-grade-$*.log; echo "grade $*: make grade-signoff exited with $$status"; exit $$status

# One grade: the whole sign-off of the routed design, then the project's own
# checks: the proof of the synthesized netlist against the RTL, which the
# sign-off's own equivalence extends to the final netlist, the targets that
# the command does not measure, the scan shift
# through every chain, the four-state reset check, the clock trees with
# their power, the skew that the clock crossings tolerate, the scan-enable
# tree in shift, the register file's gating and read path, the gating of the
# register bank and its shadows, the clock gate pulses and SRAM enables of
# the bench runs with the timing of every gate's enable, the power of the
# workload and sensor-rate runs by class and unit against their targets, the
# supply at the SoC's crossings with its current density, the hand-off views
# and the integration trial of the abstract, each with its bad input, the
# reach of the spare cells and the pictures. Then ECO 1 is made on the base
# and signed off with its own checks (eco-signoff). Every step runs, each
# make going on past a failed check to the next one, and the target fails if
# any of them does.
SIGNOFF_DIR ?= $(GRADE_BUILD)/signoff
# --record renews runs/signoff.csv, --release judges the release bars.
SIGNOFF_FLAGS ?=

grade-signoff: $(GDS_DIR)/$(DESIGN_TOP).gds $(STITCH_DIR)/stitched.odb
	status=0; \
	signoff run $(GRADE_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR) || status=1; \
	$(MAKE) -k equiv || status=1; \
	$(FLOORPLAN_CHECK) --def $(FINAL_DIR)/final.def --start $(GRID_DIR)/grid.def || status=1; \
	$(MAKE) -k scan-shift-sim scan-shift-sim-bad || status=1; \
	$(MAKE) -k xcheck xcheck-bad || status=1; \
	$(MAKE) -k clock-report || status=1; \
	$(MAKE) -k clock-tree-report clock-tree-report-bad || status=1; \
	$(MAKE) -k clock-window clock-window-bad || status=1; \
	$(MAKE) -k scan-enable-timing scan-enable-timing-bad || status=1; \
	$(MAKE) -k table-gating table-gating-bad table-read-timing table-read-timing-bad || status=1; \
	$(MAKE) -k register-gating register-gating-bad || status=1; \
	$(MAKE) -k spare-cells spare-cells-bad || status=1; \
	$(MAKE) -k gating-audit gating-audit-bad gate-enable-slack gate-enable-slack-bad || status=1; \
	$(MAKE) -k power-split power-split-bad power-sensor-rate power-sensor-rate-bad || status=1; \
	$(MAKE) -k ir-crossings ir-crossings-bad current-density current-density-bad || status=1; \
	$(MAKE) -k handoff handoff-check-bad model-port-slack shift-port-budgets shift-port-budgets-bad || status=1; \
	$(MAKE) -k integration-trial integration-trial-bad || status=1; \
	$(MAKE) -k picture-routed picture-units picture-spares picture-paths picture-congestion || status=1; \
	$(MAKE) -k eco-signoff || status=1; \
	exit $$status

clean-flow:
	rm -rf $(FLOW_DIR) $(XCHECK_DIR)
