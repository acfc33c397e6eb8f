# The Makefile may read this fragment ahead of its own first target, so the
# default goal is restored at the end.
mutant_proof_default_goal := $(.DEFAULT_GOAL)

MUTANT_PROOF_DIR := build/mutant_proof
MUTANT_PROOF_SBY := tests/formal/out_slice_proof.sby

# $(call mutant_proof_run,TASK): one task of the proof on one process, its
# output in MUTANT_PROOF_DIR/TASK.log and its work folder beside it
mutant_proof_run = timeout 300 sby -j 1 -f -d $(MUTANT_PROOF_DIR)/$(1) $(MUTANT_PROOF_SBY) $(1) \
                   > $(MUTANT_PROOF_DIR)/$(1).log 2>&1

.PHONY: mutant-proof mutant-proof-bad

# SURVIVING MUTANT
# Proves that u_out_slice never sees a push while its in_ready register is
# low, and that a copy with that register stuck at 1 keeps the same outputs,
# for every reset pulse that keeps the interface's rule. Only a proved
# result passes.
mutant-proof:
	rm -rf $(MUTANT_PROOF_DIR)/proof $(MUTANT_PROOF_DIR)/proof.log && mkdir -p $(MUTANT_PROOF_DIR)
	$(call mutant_proof_run,proof); status=$$?; \
	grep "summary\|DONE" $(MUTANT_PROOF_DIR)/proof.log; \
	test $$status -eq 0
	test "$$(cut -d ' ' -f 1 $(MUTANT_PROOF_DIR)/proof/status)" = PASS
	grep -q "DONE (PASS, rc=0)" $(MUTANT_PROOF_DIR)/proof.log

# The same proof with the slices on the asynchronous reset, which clears
# them between edges, and with reset pulses that may span no clock edge must
# end in a counterexample for both properties. An error, a timeout or a pass
# fails.
mutant-proof-bad:
	rm -rf $(MUTANT_PROOF_DIR)/short_reset $(MUTANT_PROOF_DIR)/short_reset.log && mkdir -p $(MUTANT_PROOF_DIR)
	$(call mutant_proof_run,short_reset); status=$$?; \
	grep "summary\|DONE" $(MUTANT_PROOF_DIR)/short_reset.log; \
	test $$status -eq 2
	test "$$(cut -d ' ' -f 1 $(MUTANT_PROOF_DIR)/short_reset/status)" = FAIL
	grep -q "DONE (FAIL, rc=2)" $(MUTANT_PROOF_DIR)/short_reset.log
	grep -q "summary:   failed assertion out_slice_proof.ready_before_push at " $(MUTANT_PROOF_DIR)/short_reset.log
	grep -q "summary:   failed assertion out_slice_proof.mutant_same_outputs at " $(MUTANT_PROOF_DIR)/short_reset.log
	test -s $(MUTANT_PROOF_DIR)/short_reset/engine_0/trace_0.vcd
	test -s $(MUTANT_PROOF_DIR)/short_reset/engine_0/trace_1.vcd

.DEFAULT_GOAL := $(mutant_proof_default_goal)
