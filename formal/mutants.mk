# MUTANT PROOFS
# Each surviving mutant is compared with the RTL at both section counts by
# sequential miters (formal/mutant_miter.tcl) that ABC's dprove decides. A
# proof that finds a counterexample, runs past MUTANT_PROOF_TIMEOUT seconds
# or ends undecided fails. The six proofs run four at a time, one core each.
# ABC's default conflict limits of induction (1,000 at a node, 5,000,000 in
# all) leave part of the two-section table_access_stuck miter unmerged at
# the first induction step, after which PDR gives no verdict within the
# time-out, so every proof runs with ten times both limits.
#
# commit_request_no_reset differs from the RTL only in nsg_cdc, so its miter
# compares nsg_cdc's outputs, rst_commit_n included, with every other input
# of the unit free, both resets held to their specified length and the
# clocks at their rated ratio (formal/cdc_probe.sv, unit cdc_rated). Equal
# outputs of the unit give equal ports. With the clock ratio free the same
# miter has a counterexample: clk_fab stalls for ten clk_smp edges
# after the commit reset, so the mutant's request stays high while the
# sample domain runs, which the rated clocks exclude.
MUTANT_PROOF_DIR := build/mutant-proofs
MUTANT_PROOF_TIMEOUT ?= 3600
export MUTANT_DPROVE_FLAGS ?= -C 10000 -G 50000000
MUTANT_PATCHES := tests/cases/mutants

# The sample reset's assertion shift powers up as if rst_smp_n had already
# been low for three clk_smp edges, so every sample flop is in reset from
# the first step. Before that edge the gold copy's config_arm is as
# undefined as the mutant's. The fabric's commit reset shift powers up the
# same way.
MUTANT_POWER_UP := zero:dut.u_reset.assert_q zero:dut.u_cdc.commit_reset_q
CDC_POWER_UP := zero:u_reset.assert_q zero:u_cdc.commit_reset_q

.PHONY: mutant-proofs mutant-proofs-case

mutant-proofs:
	@mkdir -p $(MUTANT_PROOF_DIR)
	@printf '%s\n' 'config 1' 'config 2' 'table 1' 'table 2' 'commit 1' 'commit 2' \
	| xargs -P 4 -L 1 sh -c 'export MUTANT_PROOF_TIMEOUT=$(MUTANT_PROOF_TIMEOUT); case $$0 in \
	    config) formal/prove_config_arm.sh $$1 $(MUTANT_PROOF_DIR)/level$$1/config_arm_no_reset $(MUTANT_POWER_UP) ;; \
	    table) formal/prove_mutant.sh $(MUTANT_PATCHES)/table_access_stuck.patch $$1 \
	      $(MUTANT_PROOF_DIR)/level$$1/table_access_stuck $(MUTANT_POWER_UP) ;; \
	    commit) MUTANT_UNIT=cdc_rated formal/prove_mutant.sh $(MUTANT_PATCHES)/commit_request_no_reset.patch $$1 \
	      $(MUTANT_PROOF_DIR)/level$$1/commit_request_no_reset $(CDC_POWER_UP) own:u_cdc.commit_req_q ;; esac' \
	| tee $(MUTANT_PROOF_DIR)/results.txt
	@test "$$(grep -c '^PASS' $(MUTANT_PROOF_DIR)/results.txt)" -eq 6

# The bad case inverts the half select of the coefficient read port
# (high_q loads ~table_high), so a read of COEF word bits 31:0 returns bits
# 59:32 and the reverse. That reaches ahb_hrdata whenever the two halves of
# the word differ, so the proof must end in a counterexample.
#
# The bad case of the crossing's miter takes the fabric-running gate off the
# configuration capture, so a fabric reset that clears a request toggle at 1
# is captured with the reset words. Under the same held resets and rated
# clocks the proof must end in a counterexample.
mutant-proofs-case:
	@mkdir -p $(MUTANT_PROOF_DIR)
	@MUTANT_PROOF_TIMEOUT=$(MUTANT_PROOF_TIMEOUT) formal/prove_mutant.sh $(MUTANT_PATCHES)/high_select_inverted.patch 1 \
	  $(MUTANT_PROOF_DIR)/case/high_select_inverted $(MUTANT_POWER_UP) | tee $(MUTANT_PROOF_DIR)/case.txt || true
	@MUTANT_UNIT=cdc_rated MUTANT_PROOF_TIMEOUT=$(MUTANT_PROOF_TIMEOUT) formal/prove_mutant.sh \
	  $(MUTANT_PATCHES)/capture_ungated.patch 1 $(MUTANT_PROOF_DIR)/case/capture_ungated $(CDC_POWER_UP) \
	  | tee -a $(MUTANT_PROOF_DIR)/case.txt || true
	@grep -q '^FAIL mutant high_select_inverted level 1: counterexample' $(MUTANT_PROOF_DIR)/case.txt
	@grep -q '^FAIL mutant capture_ungated level 1: counterexample' $(MUTANT_PROOF_DIR)/case.txt
	@echo "mutant-proofs-case: the proofs of high_select_inverted and capture_ungated fail with a counterexample, as they must"
