# MUTANT PROOFS
# Each surviving mutant is compared with the RTL at both section counts by
# sequential miters (formal/mutant_miter.tcl) that ABC's dprove decides. A
# proof that finds a counterexample, runs past MUTANT_PROOF_TIMEOUT seconds
# or ends undecided fails. The six proofs run four at a time, one core each.
MUTANT_PROOF_DIR := build/mutant-proofs
MUTANT_PROOF_TIMEOUT ?= 1800
MUTANT_PATCHES := tests/cases/mutants

# The sample reset's assertion shift powers up as if rst_smp_n had already
# been low for three clk_smp edges, so every sample flop is in reset from
# the first step. Before that edge the gold copy's config_arm is as
# undefined as the mutant's. The fabric's commit reset shift powers up the
# same way.
MUTANT_POWER_UP := zero:dut.u_reset.assert_q zero:dut.u_cdc.commit_reset_q

.PHONY: mutant-proofs mutant-proofs-case

mutant-proofs:
	@mkdir -p $(MUTANT_PROOF_DIR)
	@printf '%s\n' 'config 1' 'config 2' 'table 1' 'table 2' 'commit 1' 'commit 2' \
	| xargs -P 4 -L 1 sh -c 'export MUTANT_PROOF_TIMEOUT=$(MUTANT_PROOF_TIMEOUT); case $$0 in \
	    config) formal/prove_config_arm.sh $$1 $(MUTANT_PROOF_DIR)/level$$1/config_arm_no_reset $(MUTANT_POWER_UP) ;; \
	    table) formal/prove_mutant.sh $(MUTANT_PATCHES)/table_access_stuck.patch $$1 \
	      $(MUTANT_PROOF_DIR)/level$$1/table_access_stuck $(MUTANT_POWER_UP) ;; \
	    commit) formal/prove_mutant.sh $(MUTANT_PATCHES)/commit_request_no_reset.patch $$1 \
	      $(MUTANT_PROOF_DIR)/level$$1/commit_request_no_reset $(MUTANT_POWER_UP) own:dut.u_cdc.commit_req_q ;; esac' \
	| tee $(MUTANT_PROOF_DIR)/results.txt
	@test "$$(grep -c '^PASS' $(MUTANT_PROOF_DIR)/results.txt)" -eq 6

# The bad case inverts the half select of the coefficient read port
# (high_q loads ~table_high), so a read of COEF word bits 31:0 returns bits
# 59:32 and the reverse. That reaches ahb_hrdata whenever the two halves of
# the word differ, so the proof must end in a counterexample.
mutant-proofs-case:
	@mkdir -p $(MUTANT_PROOF_DIR)
	@MUTANT_PROOF_TIMEOUT=$(MUTANT_PROOF_TIMEOUT) formal/prove_mutant.sh $(MUTANT_PATCHES)/high_select_inverted.patch 1 \
	  $(MUTANT_PROOF_DIR)/case/high_select_inverted $(MUTANT_POWER_UP) | tee $(MUTANT_PROOF_DIR)/case.txt || true
	@grep -q '^FAIL mutant high_select_inverted level 1: counterexample' $(MUTANT_PROOF_DIR)/case.txt
	@echo "mutant-proofs-case: the proof of high_select_inverted fails with a counterexample, as it must"
