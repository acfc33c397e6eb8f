# SYNTHESIS, LAYOUT, SIMULATION AND EQUIVALENCE
SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

# gatesyn reads constraints in a confined interpreter, which may source the
# port-budget helper only from its own folder.
SIGNOFF_SDC_DIR := /opt/signoff
export SIGNOFF_SDC_DIR

# $(call run_synth,LOG)
run_synth = $(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(1) 2>&1

# $(call run_equiv,WORK_DIR,NETLIST[,HELD_PORTS[,REMOVED_PORTS]]): proves the
# netlist equal to the RTL, with ports held as NAME=VALUE and outputs left out
run_equiv = SYNTH=$(SYNTH) EQUIV=$(EQUIV) HELD_PORTS='$(3)' REMOVED_PORTS='$(4)' \
  sh tools/equiv.sh $(1) $(2) $(SYNTH_DIR)/stages $(RTL_FILES)

# $(call run_pnr,SCRIPT,LOG)
run_pnr = $(PNR) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1

# $(call check_pnr_log,LOG): a constraint whose object list matches nothing
# shows as one of these timer warnings, and fails the stage.
PNR_UNMATCHED := STA-0138|STA-0349|STA-0350|STA-0351|STA-0361|STA-0363|STA-0366|STA-0471|STA-0472|STA-0473
check_pnr_log = if grep -E '$(PNR_UNMATCHED)' $(1); then echo "$(1): constraints name objects that do not exist"; exit 1; fi

# The layout tool's tree builder trades skew for timing unless it is bounded.
# Its leaves aim at 150 ps at the register clock pins (slow corner) in place of
# the libraries' 84 ps, so that sg13g2_inv_2 drives a full cluster of eight.
# A variant may name another aim (CLOCK_LEAF_SLEW_NS).
CLOCK_LEAF_SLEW_NS ?= 0.15
CTS_TOOL_OPTIONS := -max_skew 0.1 -max_slew $(CLOCK_LEAF_SLEW_NS)

# The layout tool's commands for power-aware steps, which flow/settings.tcl
# turns on for a variant.
POWER_STEPS_HOOK := tools/power_steps.tcl
export POWER_STEPS_HOOK

# laypnr stamps this on the first line of every view it writes, with its name
# and version. The release copies of the views carry a line of their own.
VIEW_STAMP := generated-by:
