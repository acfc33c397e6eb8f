# The Makefile may read this fragment ahead of its own first target, so the
# default goal is restored at the end.
eco_layout_default_goal := $(.DEFAULT_GOAL)

# METAL-ONLY ECO
# The change is made on the base's final database by a script in eco/, and
# written as the fill stage of a flow folder of its own. The final and GDS
# stages of that folder then run as they do for the base.
ECO_DIR        ?= $(GRADE_BUILD)/eco
ECO_SCRIPT     := eco/ghost_inclusive.tcl
ECO_FILL       := $(ECO_DIR)/fill/fill.odb
ECO_FINAL_DEF  := $(ECO_DIR)/final/final.def
ECO_GDS        := $(ECO_DIR)/gds/$(DESIGN_TOP).gds

# Every later target of the ECO runs in its folder with the ECO's database
# taken as built, so that no stage of the base runs there, and with the
# patched RTL, so that synthesis is never asked for the frozen one.
ECO_SIGNOFF_DIR  ?= $(GRADE_BUILD)/signoff-eco
ECO_RELEASE_EXTRA = base/$(DESIGN_TOP).gds=$(GDS_DIR)/$(DESIGN_TOP).gds \
                    base/$(DESIGN_TOP).v=$(HANDOFF_DIR)/$(DESIGN_TOP).v \
                    eco_synth/$(DESIGN_TOP).v=$(ECO_DIR)/synth/synth.v
ECO_MAKE = $(MAKE) FLOW_DIR=$(ECO_DIR) -o $(ECO_FILL) RTL_FILES="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))" \
           SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) POWER_RUN_DIR=$(GRADE_BUILD)/signoff-power-eco \
           POWER_CONFIG_workload=$(GRADE_ECO_CONFIG) POWER_CONFIG_paced=$(GRADE_ECO_PACED_CONFIG) \
           RELEASE_EXTRA="$(ECO_RELEASE_EXTRA)"

.PHONY: eco-synth eco-layout eco-gds eco-paths eco-nets eco-nets-bad eco-hold-bad eco-hold-trial eco-signoff eco-release-views picture-eco clock-nets

# CLOCK NETS
# Every net of the clock trees on the base's final database, walked from the
# clock ports through the tree's buffers and gates to the clock pins.
CLOCK_NETS := $(FLOW_DIR)/clock_nets/clock_nets.tsv

clock-nets: $(CLOCK_NETS)

$(CLOCK_NETS): $(FINAL_DIR)/final.def flow/clock_nets.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	CLOCK_NETS_DB=$(FINAL_DIR)/final.odb CLOCK_NETS_REPORT=$@.new \
	  $(call run_pnr,flow/clock_nets.tcl,$(@D)/clock_nets.log) || { tail -n 3 $(@D)/clock_nets.log; exit 1; }
	$(call check_pnr_log,$(@D)/clock_nets.log)
	mv $@.new $@
	tail -n 1 $(@D)/clock_nets.log

# The patched RTL, synthesized as the base is, is what the ECO's netlist is
# proved against.
eco-synth: eco-copy
	$(MAKE) FLOW_DIR=$(ECO_DIR) RTL_FILES="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))" synth

eco-layout: $(ECO_FILL)

# HELD CLOCK NETS
# With ECO_HOLD_CLOCKS=1 the script runs on a copy of the base whose clock
# nets are special wiring. The router otherwise moves neighbours of the
# changed nets, clock trunks among them, whatever their wire type or
# dont_touch. Afterwards the clock nets go back in as regular nets with the
# base's wiring, before the final stage.
ECO_HOLD_CLOCKS ?=
ifneq ($(filter-out 1,$(ECO_HOLD_CLOCKS)),)
$(error ECO_HOLD_CLOCKS is 1 or empty, not '$(ECO_HOLD_CLOCKS)')
endif
ECO_HOLD_DIR := $(ECO_DIR)/hold
ECO_BASE_DB  := $(if $(ECO_HOLD_CLOCKS),$(ECO_HOLD_DIR)/held.odb,$(FINAL_DIR)/final.odb)
ECO_HOLD_KEY := $(if $(ECO_HOLD_CLOCKS),$(FINAL_DIR)/final.def $(CLOCK_NETS) flow/eco_hold.tcl flow/eco_clock_splice.py)
# The held ECO keeps a stage key of its own, so that building it beside the
# free one does not make either run again.
ECO_KEY      := $(KEY_DIR)/eco_layout$(if $(ECO_HOLD_CLOCKS),_held)
eco_hold = ECO_HOLD_DIR=$(ECO_HOLD_DIR) ECO_HOLD_NETS=$(CLOCK_NETS) ECO_HOLD_STEP=$(1) \
  $(call run_pnr,flow/eco_hold.tcl,$(ECO_HOLD_DIR)/$(1).log)
ECO_RELEASE = mv $(ECO_FILL) $(ECO_HOLD_DIR)/eco_held.odb && $(call eco_hold,export) && \
  python3 flow/eco_clock_splice.py --eco $(ECO_HOLD_DIR)/eco_held.def --base $(FINAL_DIR)/final.def \
    --clock-nets $(CLOCK_NETS) --out $(ECO_HOLD_DIR)/eco_released.def && \
  ECO_HOLD_OUT=$(ECO_FILL) $(call eco_hold,import)

# The splice must refuse an ECO whose clock nets were not held, here the
# base's own DEF.
eco-hold-bad: $(CLOCK_NETS)
	mkdir -p $(ECO_HOLD_DIR)
	! python3 flow/eco_clock_splice.py --eco $(FINAL_DIR)/final.def --base $(FINAL_DIR)/final.def \
	  --clock-nets $(CLOCK_NETS) --out $(ECO_HOLD_DIR)/unheld.def > $(ECO_HOLD_DIR)/unheld.log
	grep -m 1 "^eco clock splice: FAIL clk_axil is not held in the ECO" $(ECO_HOLD_DIR)/unheld.log

# In the ECO's own folder the fill stage is the ECO, taken as built.
ifneq ($(FLOW_DIR),$(ECO_DIR))
$(ECO_KEY): $(FINAL_DIR)/final.def $(if $(ECO_HOLD_CLOCKS),$(CLOCK_NETS)) FORCE
	@$(KEY) $@ $(FINAL_DIR)/final.odb $(ECO_SCRIPT) $(BACKEND_COMMON) $(ECO_HOLD_KEY) -- $(THREADS)

$(ECO_HOLD_DIR)/held.odb: $(FINAL_DIR)/final.def $(CLOCK_NETS) flow/eco_hold.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	ECO_HOLD_BASE_DEF=$(FINAL_DIR)/final.def $(call eco_hold,hold)
	tail -n 1 $(@D)/hold.rpt

$(ECO_FILL): $(ECO_KEY) $(if $(ECO_HOLD_CLOCKS),$(ECO_HOLD_DIR)/held.odb)
	rm -rf $(ECO_DIR)/fill && mkdir -p $(ECO_DIR)/fill
	$(call timed,$(ECO_DIR)/fill,ECO_BASE=$(ECO_BASE_DB) FLOW_DIR=$(ECO_DIR) \
	  $(call run_pnr,$(ECO_SCRIPT),$(ECO_DIR)/fill/eco.log))
	$(call check_pnr_log,$(ECO_DIR)/fill/eco.log)
	grep -v "^pin \|^rerouted" $(ECO_DIR)/fill/eco.rpt
	$(if $(ECO_HOLD_CLOCKS),$(ECO_RELEASE))
endif

eco-gds: $(ECO_FILL)
	$(ECO_MAKE) gds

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

# Every net whose pins or wiring the ECO changed, against the base's final
# DEF, whether the ECO's script changed its pins, and whether it is a clock
# net. A net in wiring only is a neighbour that the router moved. With
# ECO_CLOCKS_JUDGED=1 a changed clock net fails the check. The released
# grades are not judged, because the 120 MHz grade's ECO moved one.
ECO_CLOCKS_JUDGED ?=
ifneq ($(filter-out 1,$(ECO_CLOCKS_JUDGED)),)
$(error ECO_CLOCKS_JUDGED is 1 or empty, not '$(ECO_CLOCKS_JUDGED)')
endif
# $(call eco_nets,ECO_FOLDER,DEF): the check on one DEF of an ECO
eco_nets = python3 scripts/eco_nets.py --base $(FINAL_DIR)/final.def --report $(1)/fill/eco.rpt \
  --clock-nets $(CLOCK_NETS) --eco $(2)

eco-nets: eco-gds $(CLOCK_NETS)
	$(call eco_nets,$(ECO_DIR),$(ECO_FINAL_DEF)) $(if $(ECO_CLOCKS_JUDGED),--judge-clocks) > $(ECO_DIR)/final/eco_nets.rpt; \
	  status=$$?; sed -n '/^eco-nets: FAIL clock net/p;$$p' $(ECO_DIR)/final/eco_nets.rpt; exit $$status

# The clock rule must fail on a copy of the ECO's final DEF in which one
# Metal5 segment of the clock port's net lies one track higher.
ECO_NETS_BAD_DIR := $(ECO_DIR)/eco_nets_bad

eco-nets-bad: eco-gds $(CLOCK_NETS)
	rm -rf $(ECO_NETS_BAD_DIR) && mkdir -p $(ECO_NETS_BAD_DIR)
	python3 scripts/eco_nets_bad.py --def $(ECO_FINAL_DEF) --net clk_core --track-um 0.42 --out $(ECO_NETS_BAD_DIR)/final.def
	! $(call eco_nets,$(ECO_DIR),$(ECO_NETS_BAD_DIR)/final.def) --judge-clocks > $(ECO_NETS_BAD_DIR)/eco_nets.rpt
	grep "^eco-nets: FAIL clock net clk_core changed (wiring only)" $(ECO_NETS_BAD_DIR)/eco_nets.rpt

# HOLD TRIAL
# The ECO with its clock nets held and the ECO without are each compared with
# the base. No clock net may change in the first. At least one must have
# changed in the second, or the trial shows nothing about the router. The
# grade's own ECO folder serves for the ECO that it builds, and the other
# one is built in a folder of its own.
ECO_FREE_DIR := $(if $(ECO_HOLD_CLOCKS),$(GRADE_BUILD)/eco_free_trial,$(ECO_DIR))
ECO_HELD_DIR := $(if $(ECO_HOLD_CLOCKS),$(ECO_DIR),$(GRADE_BUILD)/eco_hold_trial)
ECO_TRIAL_REPORT := $(ECO_HELD_DIR)/hold/trial.rpt

eco-hold-trial: $(CLOCK_NETS)
	$(MAKE) ECO_DIR=$(ECO_FREE_DIR) ECO_HOLD_CLOCKS= eco-gds
	$(MAKE) ECO_DIR=$(ECO_HELD_DIR) ECO_HOLD_CLOCKS=1 eco-gds
	$(call eco_nets,$(ECO_FREE_DIR),$(ECO_FREE_DIR)/final/final.def) > $(ECO_HELD_DIR)/hold/nets_free.rpt
	$(call eco_nets,$(ECO_HELD_DIR),$(ECO_HELD_DIR)/final/final.def) --judge-clocks \
	  > $(ECO_HELD_DIR)/hold/nets_held.rpt || { tail -n 3 $(ECO_HELD_DIR)/hold/nets_held.rpt; exit 1; }
	grep -q "clock nets changed [1-9]" $(ECO_HELD_DIR)/hold/nets_free.rpt \
	  || { echo "eco-hold-trial: FAIL no clock net changed without holding"; exit 1; }
	{ tail -n 1 $(ECO_HELD_DIR)/hold/hold.rpt; \
	  echo "without holding: $$(tail -n 1 $(ECO_HELD_DIR)/hold/nets_free.rpt)"; \
	  grep " yes$$" $(ECO_HELD_DIR)/hold/nets_free.rpt; \
	  echo "held:            $$(tail -n 1 $(ECO_HELD_DIR)/hold/nets_held.rpt)"; } > $(ECO_TRIAL_REPORT)
	cat $(ECO_TRIAL_REPORT)

# The spares that the ECO used and the nets that it rerouted, over the base.
picture-eco: eco-gds
	mkdir -p $(ECO_DIR)/picture
	$(SPARE_PICTURE) --def $(FINAL_DIR)/final.def --eco-report $(ECO_DIR)/fill/eco.rpt \
	  --eco-def $(ECO_FINAL_DEF) --picture $(ECO_DIR)/picture/eco.png

# The hand-off views of the ECO's layout are the release's. The base's GDS
# and netlist and the patched RTL's netlist join them in the manifest.
eco-release-views: eco-gds $(HANDOFF_WORK_DIR)/views.done
	$(ECO_MAKE) release-views

# SIGN-OFF OF THE ECO
# The ECO's own sign-off and the proof of the patched RTL's netlist, then
# the project's checks that its layout can change: the paths through the
# spares, the changed nets (judged for clock nets where they are held, with
# the bad input and the hold trial), the spares left, the power of both runs,
# the supply at the SoC's crossings, the hand-off views and their integration
# trial, and the clock gates' enables and the table's read path.
eco-signoff: eco-synth eco-gds $(HANDOFF_WORK_DIR)/views.done
	status=0; \
	$(ECO_MAKE) -k $(ECO_DIR)/release_views/MANIFEST.tsv || status=1; \
	signoff run $(GRADE_ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_DIR) || status=1; \
	$(ECO_MAKE) -k equiv || status=1; \
	$(MAKE) -k eco-paths eco-nets $(if $(ECO_CLOCKS_JUDGED),eco-nets-bad) || status=1; \
	$(if $(ECO_HOLD_CLOCKS),$(MAKE) -k eco-hold-trial eco-hold-bad || status=1;) \
	$(ECO_MAKE) -k spare-cells-left $(if $(SPARE_LEFT_JUDGED),spare-cells-left-bad) || status=1; \
	$(ECO_MAKE) -k power-split power-sensor-rate || status=1; \
	$(ECO_MAKE) -k ir-crossings current-density || status=1; \
	$(ECO_MAKE) -k handoff model-port-slack integration-trial || status=1; \
	$(ECO_MAKE) -k gate-enable-slack table-read-timing || status=1; \
	$(MAKE) -k picture-eco || status=1; \
	exit $$status

.DEFAULT_GOAL := $(eco_layout_default_goal)
