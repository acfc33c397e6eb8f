# The Makefile may read this fragment ahead of its own first target, so the
# default goal is restored at the end.
scan_enable_default_goal := $(.DEFAULT_GOAL)

SCAN_ENABLE_DIR     := $(ANALYSIS_DIR)/scan_enable
SCAN_ENABLE_CORNERS := slow typ fast

.PHONY: scan-enable-timing scan-enable-timing-bad

# SCAN ENABLE TIMING
# scan_en to the scan enable pin of every scan flop and clock gate, at the
# shift clock with the tester's input budget, one corner a session. The open
# timer reads the final DEF and its parasitics, as in the final stage. Every
# corner runs, and any one that fails fails the target.
scan-enable-timing: $(SCAN_ENABLE_DIR)/scan_enable.rpt

$(SCAN_ENABLE_DIR)/scan_enable.rpt: $(ROUTED_DEF) scripts/scan_enable.tcl $(SHIFT_SDC) flow/settings.tcl
	rm -rf $(SCAN_ENABLE_DIR) && mkdir -p $(SCAN_ENABLE_DIR)
	status=0; \
	for corner in $(SCAN_ENABLE_CORNERS); do \
	  log=$(SCAN_ENABLE_DIR)/scan_enable_$$corner.log; \
	  SCAN_ENABLE_DIR=$(SCAN_ENABLE_DIR) SCAN_ENABLE_CORNER=$$corner \
	    openroad -threads $(THREADS) -no_splash -exit scripts/scan_enable.tcl > $$log 2>&1 || { tail -n 1 $$log; status=1; }; \
	  ($(call check_pnr_log,$$log)) || status=1; \
	  test -s $(SCAN_ENABLE_DIR)/scan_enable_$$corner.rpt || status=1; \
	done; \
	head -n 1 $(SCAN_ENABLE_DIR)/scan_enable_slow.rpt > $@; \
	for corner in $(SCAN_ENABLE_CORNERS); do tail -n +2 $(SCAN_ENABLE_DIR)/scan_enable_$$corner.rpt >> $@; done; \
	cat $@; exit $$status

# The check must fail when the tester's budget leaves scan_en less time than
# its tree needs.
scan-enable-timing-bad: $(ROUTED_DEF)
	rm -rf $(SCAN_ENABLE_DIR)_bad && mkdir -p $(SCAN_ENABLE_DIR)_bad
	! SCAN_ENABLE_DIR=$(SCAN_ENABLE_DIR)_bad SCAN_ENABLE_CORNER=slow SCAN_ENABLE_EXTRA_SDC=tests/cases/scan_enable_budget.sdc \
	  openroad -threads $(THREADS) -no_splash -exit scripts/scan_enable.tcl > $(SCAN_ENABLE_DIR)_bad/scan_enable_slow.log 2>&1
	cat $(SCAN_ENABLE_DIR)_bad/scan_enable_slow.rpt
	grep -q "scan enable timing at the slow corner: .*setup slack -[0-9.]* ns" $(SCAN_ENABLE_DIR)_bad/scan_enable_slow.log

.DEFAULT_GOAL := $(scan_enable_default_goal)
