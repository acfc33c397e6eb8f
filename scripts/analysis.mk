# The Makefile may read this fragment ahead of its own first target, so the
# default goal is restored at the end.
analysis_default_goal := $(.DEFAULT_GOAL)

ANALYSIS_DIR ?= $(FLOW_DIR)/analysis
SIGNOFF_DIR  ?= $(GRADE_BUILD)/signoff
ROUTED_DEF   := $(FLOW_DIR)/final/final.def

.PHONY: gate-enable-slack gate-enable-slack-bad ir-crossings ir-crossings-bad current-density current-density-bad table-gating table-gating-bad \
        register-gating register-gating-bad table-read-timing table-read-timing-bad picture-routed model-port-slack

# STATIC DROP AT THE SOC'S CROSSINGS
# The supply enters only where the SoC's TopMetal2 straps cross the block's
# TopMetal1 straps. Every pitch is analysed at four offsets, with the sign-off's
# power per instance, and the required pitch must hold the specification's
# limit on both nets. The open tool runs it, as the sign-off does.
IR_DIR            := $(ANALYSIS_DIR)/ir_crossings
IR_POWER_TABLE    ?= $(SIGNOFF_DIR)/power/instances.tsv
IR_PITCHES        ?= 100 200 400 800 1387
IR_REQUIRED_PITCH ?= 400
IR_LIMIT_PCT      ?= 3
IR_SETTINGS        = IR_POWER_TABLE=$(IR_POWER_TABLE) IR_PHASES=4 IR_REQUIRED_PITCH=$(IR_REQUIRED_PITCH)

ir-crossings: $(IR_DIR)/ir_crossings.rpt

$(IR_DIR)/ir_crossings.rpt: $(ROUTED_DEF) $(IR_POWER_TABLE) scripts/ir_crossings.tcl flow/settings.tcl
	rm -rf $(IR_DIR) && mkdir -p $(IR_DIR)
	($(call timed,$(IR_DIR),$(IR_SETTINGS) IR_DIR=$(IR_DIR) IR_PITCHES='$(IR_PITCHES)' IR_LIMIT_PCT=$(IR_LIMIT_PCT) \
	  openroad -threads $(THREADS) -no_splash -exit scripts/ir_crossings.tcl > $(IR_DIR)/ir_crossings.log 2>&1)) \
	  || { tail -n 3 $(IR_DIR)/ir_crossings.log; exit 1; }
	cat $@

# The analysis must fail at the required pitch under a limit below its drop.
ir-crossings-bad: $(ROUTED_DEF) $(IR_POWER_TABLE)
	rm -rf $(IR_DIR)_bad && mkdir -p $(IR_DIR)_bad
	! $(IR_SETTINGS) IR_DIR=$(IR_DIR)_bad IR_PITCHES=$(IR_REQUIRED_PITCH) IR_LIMIT_PCT=0.1 \
	  openroad -threads $(THREADS) -no_splash -exit scripts/ir_crossings.tcl > $(IR_DIR)_bad/ir_crossings.log 2>&1
	cat $(IR_DIR)_bad/ir_crossings.rpt
	grep -q "drop at a crossing pitch of $(IR_REQUIRED_PITCH) um exceeds 0.1 %" $(IR_DIR)_bad/ir_crossings.log

# CURRENT DENSITY
# Each segment and via of the grid, in the sign-off's feed and at every offset
# of the required pitch, against the kit's DC limits.
DENSITY_NETS = --net VDD $(IR_DIR)/VDD.shapes.tsv POWER --net VSS $(IR_DIR)/VSS.shapes.tsv GROUND \
               --currents $(foreach net,VDD VSS,$(foreach case,full_0 $(addprefix $(IR_REQUIRED_PITCH)_,0 1 2 3), \
                 $(net):$(IR_DIR)/$(net)_$(case).current.csv))
DENSITY_CHECK = python3 scripts/current_density.py --tech-lef $(TECH_LEF) --cell-lefs $(CELL_LEFS) \
                --def $(ROUTED_DEF) $(DENSITY_NETS)

current-density: $(IR_DIR)/ir_crossings.rpt
	$(DENSITY_CHECK) > $(IR_DIR)/current_density.rpt; status=$$?; cat $(IR_DIR)/current_density.rpt; exit $$status

# The check must fail under limits tightened on the rails and their first vias.
current-density-bad: $(IR_DIR)/ir_crossings.rpt
	! $(DENSITY_CHECK) --limits tests/cases/current_limits_tight.txt > $(IR_DIR)/current_density_bad.rpt
	cat $(IR_DIR)/current_density_bad.rpt
	grep -q "^FAIL .*: Metal1 .* times the limit" $(IR_DIR)/current_density_bad.rpt
	grep -q "^FAIL .*: Via1 .* times the limit" $(IR_DIR)/current_density_bad.rpt

# REGISTER FILE CLOCK GATES
# Every flop of the noise table takes its clock through a clock gate, each
# entry through its own. The netlist is written from the routed database
# unless TABLE_NETLIST names another, such as the synthesized one.
TABLE_GATING_DIR := $(ANALYSIS_DIR)/table_gating
TABLE_NETLIST    ?= $(TABLE_GATING_DIR)/$(DESIGN_TOP).v
TABLE_CHECK       = python3 scripts/check_table_gating.py --liberty $(SLOW_LIBERTY) --scope u_noise_table \
                    --gate 'sg13g2_*lgcp*' --entry 'g_entry\[[0-9]+\]'

$(TABLE_GATING_DIR)/$(DESIGN_TOP).v: $(ROUTED_DEF) scripts/final_netlist.tcl
	rm -rf $(TABLE_GATING_DIR) && mkdir -p $(TABLE_GATING_DIR)
	NETLIST_OUT_DIR=$(TABLE_GATING_DIR) $(call run_pnr,scripts/final_netlist.tcl,$(TABLE_GATING_DIR)/netlist.log)

table-gating: $(TABLE_NETLIST)
	$(TABLE_CHECK) --netlist $(TABLE_NETLIST)

# The check must fail on a copy of the netlist in which one entry flop is
# clocked straight from the clock port.
table-gating-bad: $(TABLE_NETLIST)
	mkdir -p $(TABLE_GATING_DIR)
	sed -f tests/cases/table_gate_bypass.sed $(TABLE_NETLIST) > $(TABLE_GATING_DIR)/bypassed.v
	! $(TABLE_CHECK) --netlist $(TABLE_GATING_DIR)/bypassed.v > $(TABLE_GATING_DIR)/bypassed.rpt
	cat $(TABLE_GATING_DIR)/bypassed.rpt
	grep -q '^FAIL u_noise_table.g_entry\[5\].g_stored.entry\[3\].*reaches no gate' $(TABLE_GATING_DIR)/bypassed.rpt

# REGISTER BANK AND SHADOW CLOCK GATES
# Every staging and shadow flop takes its clock through a gate of its own
# block, on the same netlist. The bus handshakes and the one-cycle requests
# run on the bus clock and are listed by name with their reasons.
REGISTER_CHECK = python3 scripts/check_table_gating.py --liberty $(SLOW_LIBERTY) --scope u_regbank --scope u_shadows \
                 --gate 'sg13g2_*lgcp*' --local-gates --free scripts/free_running_registers.txt --label 'REGISTER GATING'

register-gating: $(TABLE_NETLIST)
	$(REGISTER_CHECK) --netlist $(TABLE_NETLIST)

# The check must fail on a copy of the netlist in which a staging flop and a
# shadow flop are clocked straight from their clock ports.
register-gating-bad: $(TABLE_NETLIST)
	mkdir -p $(TABLE_GATING_DIR)
	sed -f tests/cases/register_gate_bypass.sed $(TABLE_NETLIST) > $(TABLE_GATING_DIR)/register_bypassed.v
	! $(REGISTER_CHECK) --netlist $(TABLE_GATING_DIR)/register_bypassed.v > $(TABLE_GATING_DIR)/register_bypassed.rpt
	cat $(TABLE_GATING_DIR)/register_bypassed.rpt
	grep -q '^FAIL u_regbank.gain\[3\].*straight from port clk_axil' $(TABLE_GATING_DIR)/register_bypassed.rpt
	grep -q '^FAIL u_shadows.frame_gain\[3\].*straight from port clk_core' $(TABLE_GATING_DIR)/register_bypassed.rpt

# REGISTER FILE READ TIMING
# Registered read address to registered entry in one cycle, at the slow
# corner for setup and the fast one for hold, on the routed database.
TABLE_READ_DIR := $(ANALYSIS_DIR)/table_read

table-read-timing: $(ROUTED_DEF) scripts/table_read_timing.tcl
	rm -rf $(TABLE_READ_DIR) && mkdir -p $(TABLE_READ_DIR)
	TABLE_READ_DIR=$(TABLE_READ_DIR) $(call run_pnr,scripts/table_read_timing.tcl,$(TABLE_READ_DIR)/table_read.log); \
	  status=$$?; cat $(TABLE_READ_DIR)/table_read.rpt; exit $$status
	$(call check_pnr_log,$(TABLE_READ_DIR)/table_read.log)

# The report must fail when the setup uncertainty takes most of the period.
table-read-timing-bad: $(ROUTED_DEF)
	rm -rf $(TABLE_READ_DIR)_bad && mkdir -p $(TABLE_READ_DIR)_bad
	! TABLE_READ_DIR=$(TABLE_READ_DIR)_bad TABLE_READ_EXTRA_SDC=tests/cases/table_read_uncertainty.sdc \
	  $(call run_pnr,scripts/table_read_timing.tcl,$(TABLE_READ_DIR)_bad/table_read.log)
	cat $(TABLE_READ_DIR)_bad/table_read.rpt
	grep -q "worst slack -" $(TABLE_READ_DIR)_bad/table_read.log

# TIMING MODEL AGAINST SIGN-OFF
# Each corner's timing model beside the sign-off's timing of the same corner,
# setup and hold slack through each port group at the same budgets. It reports
# and judges nothing.
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ  := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C

model-port-slack: $(HANDOFF_CHECK_DIR)/passed
	python3 scripts/port_slack_compare.py $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) \
	  $(HANDOFF_CHECK_DIR)/model_$(corner).ports.tsv $(SIGNOFF_DIR)/timing/func/$(SIGNOFF_CORNER_$(corner))/sta.tsv) \
	  > $(HANDOFF_CHECK_DIR)/model_signoff.rpt; status=$$?; cat $(HANDOFF_CHECK_DIR)/model_signoff.rpt; exit $$status

# ROUTED PICTURE
# The layout tool draws no pictures, so the open one reads the final DEF.
PICTURE_ROUTED_DIR := $(FLOW_DIR)/picture_routed

picture-routed: $(PICTURE_ROUTED_DIR)/routed.png

$(PICTURE_ROUTED_DIR)/routed.png: $(ROUTED_DEF) flow/picture_routed.tcl
	rm -rf $(PICTURE_ROUTED_DIR) && mkdir -p $(PICTURE_ROUTED_DIR)
	PICTURE_ROUTED_DIR=$(PICTURE_ROUTED_DIR) QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -no_splash -exit flow/picture_routed.tcl > $(PICTURE_ROUTED_DIR)/picture.log 2>&1
	test -s $@

# CLOCK GATE ENABLES
# Worst setup and hold at the enable of every clock gate, read from the
# sign-off's own timing tables in both modes at every corner.
GATE_ENABLE_DIR   := $(ANALYSIS_DIR)/gate_enable
GATE_ENABLE_CHECK  = python3 scripts/gate_enable_slack.py --def $(ROUTED_DEF) --cell 'sg13g2_.*lgcp.*' \
                     --modes func shift --corners slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

gate-enable-slack: $(ROUTED_DEF)
	mkdir -p $(GATE_ENABLE_DIR)
	$(GATE_ENABLE_CHECK) --timing $(SIGNOFF_DIR)/timing > $(GATE_ENABLE_DIR)/gate_enable.rpt; \
	  status=$$?; cat $(GATE_ENABLE_DIR)/gate_enable.rpt; exit $$status

# The check must stop on a table that has lost one gate's rows.
gate-enable-slack-bad: $(ROUTED_DEF)
	rm -rf $(GATE_ENABLE_DIR)/bad && mkdir -p $(GATE_ENABLE_DIR)/bad
	cp -r $(SIGNOFF_DIR)/timing/func $(SIGNOFF_DIR)/timing/shift $(GATE_ENABLE_DIR)/bad/
	sed -i -f tests/cases/gate_enable_missing.sed $(GATE_ENABLE_DIR)/bad/func/typ_1p20V_25C/sta.tsv
	! $(GATE_ENABLE_CHECK) --timing $(GATE_ENABLE_DIR)/bad > $(GATE_ENABLE_DIR)/bad/result.rpt
	cat $(GATE_ENABLE_DIR)/bad/result.rpt
	grep -q 'GATE ENABLE SLACK FAIL: .*typ_1p20V_25C/sta.tsv: 1 gates without a setup slack, such as u_regbank.u_read_gate.u_cell' \
	  $(GATE_ENABLE_DIR)/bad/result.rpt

.DEFAULT_GOAL := $(analysis_default_goal)
