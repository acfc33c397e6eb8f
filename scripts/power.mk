# The Makefile may read this fragment ahead of its own first target, so the
# default goal is restored at the end.
power_default_goal := $(.DEFAULT_GOAL)

ANALYSIS_DIR ?= $(FLOW_DIR)/analysis
ROUTED_DEF   ?= $(FLOW_DIR)/final/final.def

.PHONY: power-workload power-paced

# SIGN-OFF POWER OF EACH RUN
# The sign-off's own power check on the routed design, with the activity of
# the workload run or of the sensor-rate run, each in a folder of its own.
POWER_RUN_DIR         ?= build/signoff-power
POWER_RUNS            := workload paced
POWER_CONFIG_workload := signoff/parrotlet_hdr.toml
POWER_CONFIG_paced    := signoff/parrotlet_hdr_paced.toml

power-workload: $(POWER_RUN_DIR)/workload/power/instances.tsv
power-paced: $(POWER_RUN_DIR)/paced/power/instances.tsv

$(POWER_RUN_DIR)/%/power/instances.tsv: $(ROUTED_DEF) $(POWER_CONFIG_workload) $(POWER_CONFIG_paced)
	test -n "$(POWER_CONFIG_$*)"
	mkdir -p $(POWER_RUN_DIR)/$*
	signoff run $(POWER_CONFIG_$*) -j $(THREADS) --only power --out $(POWER_RUN_DIR)/$*
	test -s $@

.DEFAULT_GOAL := $(power_default_goal)
