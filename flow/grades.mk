# SPEED GRADES
# The frozen RTL, outline, pins and pin order are built at two core clocks:
# make GRADE=120 (the default) and make GRADE=140. The 120 MHz grade builds in
# build/ as every earlier release did, the 140 MHz grade in build/g140/. Each
# grade's functional constraints are written from the one constraint source
# with the clocks of that grade's locked limits, and a grade may append
# exceptions of its own. Shift mode is the same for both grades.
GRADE  ?= 120
GRADES := 120 140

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
GRADE_WORKLOAD_TARGET_MW := 50.4
# the same energy per paced run as the 120 MHz grade's bar: 36.66 x 8.333 / 7.142
GRADE_PACED_TARGET_MW  := 42.8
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

# A make of another grade starts without the flow folders that this make
# exports, which are this grade's, and sets its own.
GRADE_MAKE = env -u FLOW_DIR -u BACKEND_START $(MAKE)

# Every stage key reads the grade's constraints, so they are written first.
FORCE: $(FUNC_SDC) $(SYNTH_SDC) $(GRADE_DESIGN)

.PHONY: grade-files
grade-files: $(FUNC_SDC) $(SYNTH_SDC) $(GRADE_DESIGN)
