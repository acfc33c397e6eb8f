# VARIANTS
# The frozen RTL is built in three variants: the 120 MHz grade (GRADE=120, the
# default), the 140 MHz grade (GRADE=140) in the same outline and pins, and
# the compact derivative of the 120 MHz grade (GRADE=compact, or
# VARIANT=compact) in a smaller outline with the same pins on the same edges.
# The 120 MHz grade builds in build/ as every earlier release did, the others
# in build/g140/ and build/compact/. Each variant's functional constraints are
# written from the one constraint source with the clocks of its locked
# limits, and a variant may append exceptions of its own. Shift mode is the
# same for all three.
ifdef VARIANT
GRADE := $(VARIANT)
endif
GRADE  ?= 120
GRADES := 120 140 compact

ifeq ($(GRADE),120)
GRADE_BUILD            := build
GRADE_LIMITS           := signoff/parrotlet_hdr.limits.toml
GRADE_CONFIG           := signoff/parrotlet_hdr.toml
GRADE_PACED_CONFIG     := signoff/parrotlet_hdr_paced.toml
GRADE_ECO_CONFIG       := signoff/parrotlet_hdr_eco.toml
GRADE_ECO_PACED_CONFIG := signoff/parrotlet_hdr_eco_paced.toml
GRADE_DESIGN           := design.json
GRADE_SDC_APPEND       :=
GRADE_VIEWS            := views
GRADE_UTILIZATION_PCT  := 52
GRADE_OUTLINE_BAD      := tests/cases/floorplan_outline_small.tcl
GRADE_WORKLOAD_TARGET_MW := 50.0
# the sensor-rate run's power target, release 1.1's 45.822 mW less 20 % (run 009)
GRADE_PACED_TARGET_MW  := 36.657
else ifeq ($(GRADE),140)
GRADE_BUILD            := build/g140
GRADE_LIMITS           := signoff/parrotlet_hdr_140.limits.toml
GRADE_CONFIG           := signoff/parrotlet_hdr_140.toml
GRADE_PACED_CONFIG     := signoff/parrotlet_hdr_140_paced.toml
GRADE_ECO_CONFIG       := signoff/parrotlet_hdr_140_eco.toml
GRADE_ECO_PACED_CONFIG := signoff/parrotlet_hdr_140_eco_paced.toml
GRADE_DESIGN           := $(GRADE_BUILD)/design.json
GRADE_SDC_APPEND       := constraints/parrotlet_hdr_func_shadows.sdc
GRADE_VIEWS            := views/g140
GRADE_UTILIZATION_PCT  := 52
GRADE_OUTLINE_BAD      := tests/cases/floorplan_outline_small.tcl
GRADE_WORKLOAD_TARGET_MW := 50.4
# the same energy per paced run as the 120 MHz grade's bar: 36.66 x 8.333 / 7.142
GRADE_PACED_TARGET_MW  := 42.8
else ifeq ($(GRADE),compact)
GRADE_BUILD            := build/compact
GRADE_LIMITS           := signoff/parrotlet_hdr_compact.limits.toml
GRADE_CONFIG           := signoff/parrotlet_hdr_compact.toml
GRADE_PACED_CONFIG     := signoff/parrotlet_hdr_compact_paced.toml
GRADE_ECO_CONFIG       := signoff/parrotlet_hdr_compact_eco.toml
GRADE_ECO_PACED_CONFIG := signoff/parrotlet_hdr_compact_eco_paced.toml
GRADE_DESIGN           := $(GRADE_BUILD)/design.json
GRADE_SDC_APPEND       :=
GRADE_VIEWS            := views/compact
GRADE_UTILIZATION_PCT  := 65
GRADE_OUTLINE_BAD      := tests/cases/floorplan_outline_small_compact.tcl
# the 120 MHz grade's workload and paced figures after ECO 1 (run 014)
GRADE_WORKLOAD_TARGET_MW := 40.8
GRADE_PACED_TARGET_MW  := 30.23
# Its tree's leaves aim at 200 ps at the register clock pins (slow corner),
# which draws less power than the grades' 150 ps (plan, Compact derivative).
CLOCK_LEAF_SLEW_NS     := 0.2
# A metal ECO here holds the clock nets while it reroutes, and its reach
# after the ECO is judged.
ECO_HOLD_CLOCKS        := 1
ECO_CLOCKS_JUDGED      := 1
else
$(error GRADE is one of $(GRADES))
endif

FUNC_SDC        := $(GRADE_BUILD)/constraints/parrotlet_hdr_func.sdc

# Synthesis maps every path of a grade for one cycle, without the grade's
# appended exceptions: with the 140 MHz grade's shadow exceptions in, it drew
# the lanes' squarer (r4_square) 0.87 ns slower at placement, a path that no
# exception touches.
SYNTH_SDC := $(if $(GRADE_SDC_APPEND),$(GRADE_BUILD)/constraints/parrotlet_hdr_func_one_cycle.sdc,$(FUNC_SDC))
GRADE_PERIOD_NS  = $(shell sed -n 's/^create_clock -name clk_core -period \([0-9.]*\) .*/\1/p' $(FUNC_SDC))
export GRADE FUNC_SDC SYNTH_SDC

$(FUNC_SDC): constraints/parrotlet_hdr_func.sdc.in $(GRADE_LIMITS) $(GRADE_SDC_APPEND) scripts/grade.py
	mkdir -p $(@D)
	python3 scripts/grade.py sdc --limits $(GRADE_LIMITS) --template $< $(addprefix --append ,$(GRADE_SDC_APPEND)) --out $@

ifneq ($(SYNTH_SDC),$(FUNC_SDC))
$(SYNTH_SDC): constraints/parrotlet_hdr_func.sdc.in $(GRADE_LIMITS) scripts/grade.py
	mkdir -p $(@D)
	python3 scripts/grade.py sdc --limits $(GRADE_LIMITS) --template $< --out $@
endif

ifneq ($(GRADE_DESIGN),design.json)
$(GRADE_DESIGN): design.json $(GRADE_LIMITS) scripts/grade.py
	mkdir -p $(@D)
	python3 scripts/grade.py design --limits $(GRADE_LIMITS) --sdc $(FUNC_SDC) --design $< --out $@
endif

# A make of another variant starts without the flow folders that this make
# exports, which are this variant's, and sets its own.
GRADE_MAKE = env -u FLOW_DIR -u BACKEND_START $(MAKE) VARIANT=

# Every stage key reads the grade's constraints, so they are written first.
FORCE: $(FUNC_SDC) $(SYNTH_SDC) $(GRADE_DESIGN)

.PHONY: grade-files
grade-files: $(FUNC_SDC) $(SYNTH_SDC) $(GRADE_DESIGN)
