# The Makefile may read this fragment ahead of its own first target, so the
# default goal is restored at the end.
scan_default_goal := $(.DEFAULT_GOAL)

STITCH_DIR        := $(FLOW_DIR)/stitch
SCAN_SIM_DIR      := $(FLOW_DIR)/scan_shift_sim
SCAN_SIM_BAD_DIR  := $(FLOW_DIR)/scan_shift_sim_bad
SCAN_SIM_SETTINGS  = KIT_DIR=$(KIT_DIR) MACROS='$(LINE_MACRO) $(LEVEL_MACRO)' SIM=$(SIM) THREADS=$(THREADS)

.PHONY: scan-stitch scan-shift-sim scan-shift-sim-bad

# SCAN STITCHING
scan-stitch: $(STITCH_DIR)/stitched.odb

$(KEY_DIR)/stitch: $(PLACED_DIR)/placed.odb FORCE
	@$(KEY) $@ $(PLACED_DIR)/placed.odb flow/scan_stitch.tcl $(STAGE_COMMON) -- $(THREADS)

$(STITCH_DIR)/stitched.odb: $(KEY_DIR)/stitch
	rm -rf $(STITCH_DIR) && mkdir -p $(STITCH_DIR)
	$(call timed,$(STITCH_DIR),$(call run_pnr,flow/scan_stitch.tcl,$(STITCH_DIR)/stitch.log))
	$(call check_pnr_log,$(STITCH_DIR)/stitch.log)
	cat $(STITCH_DIR)/chains.rpt

# SCAN SHIFT SIMULATION
# The stitched netlist shifts a pattern through every chain with the kit's
# cell models, and each chain must show it at its length from the report.
scan-shift-sim: $(SCAN_SIM_DIR)/passed

$(KEY_DIR)/scan_shift_sim: $(STITCH_DIR)/stitched.odb FORCE
	@$(KEY) $@ $(STITCH_DIR)/stitched.odb $(STITCH_DIR)/chains.rpt scripts/scan_netlist.tcl scripts/scan_shift_sim.sh \
	  tests/scan/scan_shift_tb.sv tools/gate_sim.sh $(STAGE_COMMON) -- $(SCAN_SIM_SETTINGS)

$(SCAN_SIM_DIR)/passed: $(KEY_DIR)/scan_shift_sim
	rm -rf $(SCAN_SIM_DIR) && mkdir -p $(SCAN_SIM_DIR)
	SCAN_SIM_DIR=$(SCAN_SIM_DIR) $(call run_pnr,scripts/scan_netlist.tcl,$(SCAN_SIM_DIR)/netlist.log)
	$(call check_pnr_log,$(SCAN_SIM_DIR)/netlist.log)
	$(call timed,$(SCAN_SIM_DIR),$(SCAN_SIM_SETTINGS) sh scripts/scan_shift_sim.sh $(SCAN_SIM_DIR) $(STITCH_DIR)/chains.rpt)
	touch $@

# The simulation must fail on a chain that is one flop shorter than reported.
scan-shift-sim-bad: $(STITCH_DIR)/stitched.odb
	rm -rf $(SCAN_SIM_BAD_DIR) && mkdir -p $(SCAN_SIM_BAD_DIR)
	SCAN_SIM_DIR=$(SCAN_SIM_BAD_DIR) SCAN_EDIT=tests/cases/scan_chain_bypass.tcl \
	  $(call run_pnr,scripts/scan_netlist.tcl,$(SCAN_SIM_BAD_DIR)/netlist.log)
	grep "bypassed" $(SCAN_SIM_BAD_DIR)/netlist.log
	! $(SCAN_SIM_SETTINGS) sh scripts/scan_shift_sim.sh $(SCAN_SIM_BAD_DIR) $(STITCH_DIR)/chains.rpt \
	  > $(SCAN_SIM_BAD_DIR)/result.log 2>&1
	cat $(SCAN_SIM_BAD_DIR)/result.log
	grep -Eq "^chain 3: .* [1-9][0-9]* mismatches" $(SCAN_SIM_BAD_DIR)/result.log
	grep -q "SCAN SHIFT FAIL: 1 of 8 chains" $(SCAN_SIM_BAD_DIR)/result.log

.DEFAULT_GOAL := $(scan_default_goal)
