# The Makefile may read this fragment ahead of its own first target, so the
# default goal is restored at the end.
power_default_goal := $(.DEFAULT_GOAL)

ANALYSIS_DIR ?= $(FLOW_DIR)/analysis
ROUTED_DEF   ?= $(FLOW_DIR)/final/final.def

.PHONY: power-workload power-paced power-split power-split-bad

# SIGN-OFF POWER OF EACH RUN
# The sign-off's own power check on the routed design, with the activity of
# the workload run or of the sensor-rate run, each in a folder of its own.
POWER_RUN_DIR         ?= $(GRADE_BUILD)/signoff-power
POWER_RUNS            := workload paced
POWER_CONFIG_workload := $(GRADE_CONFIG)
POWER_CONFIG_paced    := $(GRADE_PACED_CONFIG)

power-workload: $(POWER_RUN_DIR)/workload/power/instances.tsv
power-paced: $(POWER_RUN_DIR)/paced/power/instances.tsv

$(POWER_RUN_DIR)/%/power/instances.tsv: $(ROUTED_DEF) $(POWER_CONFIG_workload) $(POWER_CONFIG_paced)
	test -n "$(POWER_CONFIG_$*)"
	mkdir -p $(POWER_RUN_DIR)/$*
	signoff run $(POWER_CONFIG_$*) -j $(THREADS) --only power --out $(POWER_RUN_DIR)/$*
	test -s $@

# POWER BY CLASS AND UNIT
POWER_SPLIT_DIR := $(ANALYSIS_DIR)/power_split
POWER_SPLIT      = python3 scripts/power_split.py --liberty $(SLOW_LIBERTY) --gate 'sg13g2_*lgcp*' \
                   --line-macro '$(LINE_MACRO)*' --level-macro '$(LEVEL_MACRO)*'

# Each run has a target, set by the grade: at the workload the 120 MHz
# grade's 50.0 mW goal, or the 140 MHz grade's energy goal of 0.180 nJ a
# pixel at 280.03 Mpixel/s; at the sensor-rate run the grade's paced target.
POWER_TARGET_MW_workload := $(GRADE_WORKLOAD_TARGET_MW)
POWER_TARGET_MW_paced    := $(GRADE_PACED_TARGET_MW)

power-split: $(foreach run,$(POWER_RUNS),$(POWER_SPLIT_DIR)/$(run).rpt)

$(POWER_SPLIT_DIR)/%.rpt: $(POWER_RUN_DIR)/%/power/instances.tsv $(ROUTED_DEF) scripts/power_split.py
	mkdir -p $(POWER_SPLIT_DIR)
	$(POWER_SPLIT) --table $< --def $(ROUTED_DEF) --signoff-report $(POWER_RUN_DIR)/$*/report.json \
	  --title '$* run' --tsv $(POWER_SPLIT_DIR)/$*.tsv --instances $(POWER_SPLIT_DIR)/$*_instances.tsv \
	  --max-mw $(POWER_TARGET_MW_$*) > $@; status=$$?; cat $@; exit $$status

# The split must stop on a flop outside every unit it knows and on a power
# that is not a number.
POWER_SPLIT_BAD_DIR := $(POWER_SPLIT_DIR)_bad
POWER_TABLE_BAD_SRC := $(POWER_RUN_DIR)/workload/power/instances.tsv

power-split-bad: $(POWER_TABLE_BAD_SRC) $(ROUTED_DEF)
	rm -rf $(POWER_SPLIT_BAD_DIR) && mkdir -p $(POWER_SPLIT_BAD_DIR)
	sed -f tests/cases/power_split_unknown.sed $(POWER_TABLE_BAD_SRC) > $(POWER_SPLIT_BAD_DIR)/unknown.tsv
	sed -f tests/cases/power_split_unknown.sed $(ROUTED_DEF) > $(POWER_SPLIT_BAD_DIR)/unknown.def
	! $(POWER_SPLIT) --table $(POWER_SPLIT_BAD_DIR)/unknown.tsv --def $(POWER_SPLIT_BAD_DIR)/unknown.def \
	  > $(POWER_SPLIT_BAD_DIR)/unknown.rpt
	cat $(POWER_SPLIT_BAD_DIR)/unknown.rpt
	grep -q '^POWER SPLIT FAIL: instance u_debug.pix_marker_error.* lies in no known unit' $(POWER_SPLIT_BAD_DIR)/unknown.rpt
	sed -f tests/cases/power_split_garbled.sed $(POWER_TABLE_BAD_SRC) > $(POWER_SPLIT_BAD_DIR)/garbled.tsv
	! $(POWER_SPLIT) --table $(POWER_SPLIT_BAD_DIR)/garbled.tsv --def $(ROUTED_DEF) > $(POWER_SPLIT_BAD_DIR)/garbled.rpt
	cat $(POWER_SPLIT_BAD_DIR)/garbled.rpt
	grep -q '^POWER SPLIT FAIL: .*garbled.tsv:[0-9]*: a power that is not a number' $(POWER_SPLIT_BAD_DIR)/garbled.rpt
	! $(POWER_SPLIT) --table $(POWER_TABLE_BAD_SRC) --def $(ROUTED_DEF) --max-mw 10 > $(POWER_SPLIT_BAD_DIR)/target.rpt
	cat $(POWER_SPLIT_BAD_DIR)/target.rpt
	grep -q '^POWER SPLIT FAIL: .* mW exceeds the target of 10.000 mW' $(POWER_SPLIT_BAD_DIR)/target.rpt

# POWER AT SENSOR RATE
# The paced run sends 1,000 pairs in every 1,613 cycles, the sensor's rate at
# 120 MHz and faster than the sensor at 140 MHz. Its per-pixel part (stage
# flops, SRAMs, datapath logic) is scaled to 149 Mpixel/s, and its per-cycle
# part (clock buffers and gates, frame control, register bank) kept.
POWER_SENSOR_RATE = python3 scripts/sensor_rate.py --period-ns $(GRADE_PERIOD_NS)

.PHONY: power-sensor-rate power-sensor-rate-bad

power-sensor-rate: $(POWER_SPLIT_DIR)/paced.rpt $(FUNC_SDC)
	$(POWER_SENSOR_RATE) --split $(POWER_SPLIT_DIR)/paced.tsv > $(POWER_SPLIT_DIR)/sensor_rate.rpt; \
	status=$$?; cat $(POWER_SPLIT_DIR)/sensor_rate.rpt; exit $$status

# The estimate must fail on a split that has lost its total.
power-sensor-rate-bad: $(POWER_SPLIT_DIR)/paced.rpt $(FUNC_SDC)
	mkdir -p $(POWER_SPLIT_BAD_DIR)
	sed '/^total\t/d' $(POWER_SPLIT_DIR)/paced.tsv > $(POWER_SPLIT_BAD_DIR)/paced_no_total.tsv
	! $(POWER_SENSOR_RATE) --split $(POWER_SPLIT_BAD_DIR)/paced_no_total.tsv > $(POWER_SPLIT_BAD_DIR)/sensor_rate.rpt
	cat $(POWER_SPLIT_BAD_DIR)/sensor_rate.rpt
	grep -q '^sensor-rate: FAIL .*: no total row' $(POWER_SPLIT_BAD_DIR)/sensor_rate.rpt

.DEFAULT_GOAL := $(power_default_goal)
