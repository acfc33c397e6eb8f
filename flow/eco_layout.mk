# The Makefile may read this fragment ahead of its own first target, so the
# default goal is restored at the end.
eco_layout_default_goal := $(.DEFAULT_GOAL)

# METAL-ONLY ECO
# The change is made on the base's final database by a script in eco/, and
# written as the fill stage of a flow folder of its own. The final and GDS
# stages of that folder then run as they do for the base.
ECO_DIR        ?= build/eco
ECO_SCRIPT     := eco/ghost_inclusive.tcl
ECO_FILL       := $(ECO_DIR)/fill/fill.odb
ECO_FINAL_DEF  := $(ECO_DIR)/final/final.def
ECO_GDS        := $(ECO_DIR)/gds/$(DESIGN_TOP).gds

.PHONY: eco-synth eco-layout eco-gds eco-paths

# The patched RTL, synthesized as the base is, is what the ECO's netlist is
# proved against.
eco-synth: eco-copy
	$(MAKE) FLOW_DIR=$(ECO_DIR) RTL_FILES="$(sort $(wildcard $(ECO_DIR)/src/rtl/*.sv))" synth

eco-layout: $(ECO_FILL)

$(KEY_DIR)/eco_layout: $(FINAL_DIR)/final.def FORCE
	@$(KEY) $@ $(FINAL_DIR)/final.odb $(ECO_SCRIPT) $(BACKEND_COMMON) -- $(THREADS)

$(ECO_FILL): $(KEY_DIR)/eco_layout
	rm -rf $(ECO_DIR)/fill && mkdir -p $(ECO_DIR)/fill
	$(call timed,$(ECO_DIR)/fill,ECO_BASE=$(FINAL_DIR)/final.odb FLOW_DIR=$(ECO_DIR) \
	  $(call run_pnr,$(ECO_SCRIPT),$(ECO_DIR)/fill/eco.log))
	$(call check_pnr_log,$(ECO_DIR)/fill/eco.log)
	grep -v "^pin \|^rerouted" $(ECO_DIR)/fill/eco.rpt

eco-gds: $(ECO_FILL)
	$(MAKE) FLOW_DIR=$(ECO_DIR) -o $(ECO_FILL) gds

# The worst setup and hold path through every spare in use, in both modes at
# the slow and fast corners, with the parasitics of the ECO's final stage.
eco-paths: eco-gds
	rm -f $(ECO_DIR)/final/eco_paths.rpt
	for mode in func shift; do for corner in slow fast; do \
	  TIMING_MODE=$$mode TIMING_CORNER=$$corner FLOW_DIR=$(ECO_DIR) $(OPEN_ROAD) -threads $(THREADS) -no_splash -exit \
	    flow/eco_paths.tcl > $(ECO_DIR)/final/eco_paths_$${mode}_$$corner.log 2>&1 || exit 1; \
	  cat $(ECO_DIR)/final/eco_paths_$${mode}_$$corner.rpt >> $(ECO_DIR)/final/eco_paths.rpt; \
	done; done
	cat $(ECO_DIR)/final/eco_paths.rpt

.DEFAULT_GOAL := $(eco_layout_default_goal)
