# SECTION 1 TIE MUTANT
# The rounding copy at two sections with a mutant that skips the tie correction in section 1 alone, so that its
# ties round half up: make tie-mutant-case. Only lanes.write_back_ties_section1 may fail on it, while the tie
# cases of section 0 pass. TIE_MUTANT= runs the copy without the mutant, and the target must then fail. A failing
# bench is the expected verdict of the sign-off run, so its status stops the target only for an unreadable
# configuration, and the lanes log decides.
TIE_CASE := build/tie-mutant-case
TIE_MUTANT ?= tests/cases/mutants/section1_tie_half_up.patch
TIE_LOG := $(TIE_CASE)/signoff/bench/run.test=lanes.log
TIE_FAILURE := ^\(CHECK FAILED\|MISMATCH\) \[

.PHONY: tie-mutant-case

tie-mutant-case:
	rm -rf $(TIE_CASE)
	mkdir -p $(TIE_CASE)/tree
	cp -r $(STAGE_RTL_ROOT)/rtl tb model $(TIE_CASE)/tree
	for patch in eco/nsg_section.patch eco/nsg_tb.patch $(TIE_MUTANT); do \
	  patch -d $(TIE_CASE)/tree -p1 --forward --no-backup-if-mismatch -F0 < $$patch \
	  || { echo "FAIL tie mutant case: $$patch does not apply"; exit 1; }; \
	done
	python3 eco/tree_design.py designs/nsg_s2.json $(TIE_CASE)/tree $(TIE_CASE)/design_all.json
	printf 'include = ["signoff/nsg_s2.limits.toml", "signoff/nsg.common.toml"]\ndesign = "%s"\n' \
	  $(TIE_CASE)/design_all.json > $(TIE_CASE)/design_all.toml
	python3 eco/window_check.py $(TIE_CASE)/design_all.toml test=lanes $(TIE_CASE)/design.json $(TIE_CASE)/tie_case.toml
	status=0; signoff run $(TIE_CASE)/tie_case.toml --only bench --out $(TIE_CASE)/signoff -j 4 \
	  > $(TIE_CASE)/signoff.log 2>&1 || status=$$?; \
	tail -n 3 $(TIE_CASE)/signoff.log; \
	if [ $$status -gt 1 ]; then echo "FAIL tie mutant case: signoff stopped with status $$status"; exit 1; fi
	@test -s '$(TIE_LOG)' || { echo "FAIL tie mutant case: no bench log, the simulation did not run"; exit 1; }
	@grep -q '^BENCH \(PASS$$\|FAIL ([0-9]* failed checks\)' '$(TIE_LOG)' \
	  || { echo "FAIL tie mutant case: the bench gave no verdict"; exit 1; }
	@for name in write_back_ties write_back_ties_sum0 write_back_ties_section1; do \
	  grep -q "^lanes\.$$name: sum [01] of " '$(TIE_LOG)' \
	  || { echo "FAIL tie mutant case: lanes.$$name ran no tie"; exit 1; }; \
	done
	@caught=$$(grep -c '$(TIE_FAILURE)lanes\.write_back_ties_section1\]' '$(TIE_LOG)' || true); \
	failed=$$(sed -n 's/^BENCH FAIL (\([0-9]*\) failed checks.*/\1/p' '$(TIE_LOG)'); \
	elsewhere=$$(grep '$(TIE_FAILURE)' '$(TIE_LOG)' | grep -v -c '\[lanes\.write_back_ties_section1\]' || true); \
	if [ $$elsewhere -gt 0 ]; then \
	  grep '$(TIE_FAILURE)' '$(TIE_LOG)' | grep -v '\[lanes\.write_back_ties_section1\]' | head -n 5; \
	  echo "FAIL tie mutant case: $$elsewhere failures reported outside lanes.write_back_ties_section1"; exit 1; \
	fi; \
	if [ $$caught -eq 0 ]; then \
	  echo "FAIL tie mutant case: lanes.write_back_ties_section1 passed, so the mutant was not caught"; exit 1; \
	fi; \
	echo "PASS tie mutant case: lanes.write_back_ties_section1 caught the mutant with $$failed failed checks," \
	  "and every other case of the lanes run passed"
