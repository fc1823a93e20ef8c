#!/bin/bash
set -u -o pipefail

level=$1
work=$2
shift 2
mutant=tests/cases/mutants/config_arm_no_reset.patch
masked=formal/config_arm_read_masked.patch
start=$(date +%s)

# THREE STEPS
# On a miter of the whole block dprove must find the link between
# config_update and config_arm itself, and it ended undecided after ten
# minutes, so the proof is split:
#   1. the block equals itself with u_ctrl reading config_arm & config_update,
#   2. the same holds for the mutated block,
#   3. nsg_cdc and its mutant give the same outputs under every input and
#      every reset after the power-up reset, with config_arm compared only
#      as config_update & config_arm.
# config_arm runs from u_cdc to u_ctrl and nowhere else, so after steps 1
# and 2 the block and the mutant differ only in the outputs of step 3.
steps=$(
  MUTANT_NAME=config_arm_read_masked formal/prove_mutant.sh $masked "$level" "$work/masked" "$@" &&
  MUTANT_NAME=config_arm_read_masked_in_mutant MUTANT_BASE=$mutant \
    formal/prove_mutant.sh $masked "$level" "$work/masked_in_mutant" "$@" &&
  MUTANT_UNIT=cdc formal/prove_mutant.sh $mutant "$level" "$work/cdc" own:u_cdc.config_arm
)
status=$?
printf '%s\n' "$steps" | sed 's/^/  step: /'
seconds=$(( $(date +%s) - start ))

if [ $status -eq 0 ]; then
  echo "PASS mutant config_arm_no_reset level $level: equivalent at the ports (ABC dprove in three steps, masked read of the block and of the mutant, then nsg_cdc, $seconds s)"
else
  echo "FAIL mutant config_arm_no_reset level $level: $(printf '%s\n' "$steps" | grep -m1 '^FAIL')"
  exit 1
fi
