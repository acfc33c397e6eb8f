# The Makefile may read this fragment ahead of its own first target, so the
# default goal is restored at the end.
shadow_hold_default_goal := $(.DEFAULT_GOAL)

SHADOW_HOLD_DIR      := $(GRADE_BUILD)/shadow_hold
SHADOW_HOLD_SETTINGS  = KIT_DIR=$(KIT_DIR) MACROS='$(LINE_MACRO) $(LEVEL_MACRO)' RTL_FILES='$(RTL_FILES)' \
                        SHADOW_SDC=constraints/parrotlet_hdr_func_shadows.sdc SIM=$(SIM) THREADS=$(THREADS) \
                        SEED=1 TIME_LIMIT_S=120
SHADOW_HOLD_NAMES    := "gain to front R2" "gain to back R2" "thresholds to front R4"

.PHONY: shadow-hold shadow-hold-bad

# SHADOW HOLD CHECK
# No register behind a multicycle exception from the shadows loads within
# N - 1 edges of a shadow load, over frames that change every shadow.
shadow-hold:
	rm -rf $(SHADOW_HOLD_DIR)/pass && mkdir -p $(SHADOW_HOLD_DIR)/pass
	$(SHADOW_HOLD_SETTINGS) sh scripts/shadow_hold.sh $(SHADOW_HOLD_DIR)/pass

# The check must fail on shadows loaded in the middle of a line, with pairs in
# every stage, and name each exception. It must also fail on lane 0's back R2
# gate opened on the edge after a frame start, and name that exception alone.
shadow-hold-bad:
	rm -rf $(SHADOW_HOLD_DIR)/shadow_load $(SHADOW_HOLD_DIR)/early_consumer
	mkdir -p $(SHADOW_HOLD_DIR)/shadow_load $(SHADOW_HOLD_DIR)/early_consumer
	! $(SHADOW_HOLD_SETTINGS) sh scripts/shadow_hold.sh $(SHADOW_HOLD_DIR)/shadow_load +bad=shadow_load \
	  > $(SHADOW_HOLD_DIR)/shadow_load/result.log 2>&1
	cat $(SHADOW_HOLD_DIR)/shadow_load/result.log
	for name in $(SHADOW_HOLD_NAMES); do \
	  grep -q "^SHADOW HOLD FAIL $$name: " $(SHADOW_HOLD_DIR)/shadow_load/sim.log || exit 1; \
	done
	! $(SHADOW_HOLD_SETTINGS) sh scripts/shadow_hold.sh $(SHADOW_HOLD_DIR)/early_consumer +bad=early_consumer \
	  > $(SHADOW_HOLD_DIR)/early_consumer/result.log 2>&1
	cat $(SHADOW_HOLD_DIR)/early_consumer/result.log
	grep -q "^SHADOW HOLD FAIL gain to back R2: g_lane\[0\]" $(SHADOW_HOLD_DIR)/early_consumer/sim.log
	! grep "^SHADOW HOLD FAIL gain to front R2\|^SHADOW HOLD FAIL thresholds to front R4" \
	  $(SHADOW_HOLD_DIR)/early_consumer/sim.log

.DEFAULT_GOAL := $(shadow_hold_default_goal)
