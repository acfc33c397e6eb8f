# The Makefile may read this fragment ahead of its own first target, so the
# default goal is restored at the end.
xcheck_default_goal := $(.DEFAULT_GOAL)

XCHECK_DIR       := $(GRADE_BUILD)/xcheck
XCHECK_BAD_DIR   := $(XCHECK_DIR)/unreset
XCHECK_BAD_FILES := $(addprefix $(XCHECK_BAD_DIR)/rtl/,$(notdir $(RTL_FILES)))
XCHECK_SEEDS     := 1 2
XCHECK_SETTINGS   = KIT_DIR=$(KIT_DIR) MACROS='$(LINE_MACRO) $(LEVEL_MACRO)' SIM=$(SIM) THREADS=$(THREADS) \
                    SEEDS='$(XCHECK_SEEDS)' TIME_LIMIT_S=60

.PHONY: xcheck xcheck-bad

# FOUR-STATE RESET CHECK
xcheck:
	rm -rf $(XCHECK_DIR)/rtl && mkdir -p $(XCHECK_DIR)/rtl
	$(XCHECK_SETTINGS) sh scripts/xcheck.sh $(XCHECK_DIR)/rtl $(RTL_FILES)

# The check must fail on a copy of the RTL in which one control output's
# flop has lost its reset, and name that output at every seed.
xcheck-bad:
	rm -rf $(XCHECK_BAD_DIR) && mkdir -p $(XCHECK_BAD_DIR)/rtl
	cp $(RTL_FILES) $(XCHECK_BAD_DIR)/rtl/
	patch -p1 -d $(XCHECK_BAD_DIR) < tests/cases/xcheck_unreset.patch
	! $(XCHECK_SETTINGS) sh scripts/xcheck.sh $(XCHECK_BAD_DIR) $(XCHECK_BAD_FILES) > $(XCHECK_BAD_DIR)/result.log 2>&1
	cat $(XCHECK_BAD_DIR)/result.log
	for seed in $(XCHECK_SEEDS); do \
	  grep -q "^XCHECK UNKNOWN axil_bresp" $(XCHECK_BAD_DIR)/seed$$seed.log || exit 1; \
	done

.DEFAULT_GOAL := $(xcheck_default_goal)
