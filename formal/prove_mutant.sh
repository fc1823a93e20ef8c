#!/bin/bash
set -u -o pipefail

patch_file=$1
level=$2
work=$3
shift 3
# MUTANT_BASE is applied to both copies before the mutant, and
# MUTANT_UNIT=cdc compares nsg_cdc_probe instead of the whole block, with
# every reset free after power-up, and MUTANT_UNIT=cdc_held the same probe
# with both resets held to their specified length and the sample domain's
# internal reset made by the block's own assertion shift, and
# MUTANT_UNIT=cdc_rated that probe with the clocks at their rated ratio.
name=${MUTANT_NAME:-$(basename "$patch_file" .patch)}
unit=${MUTANT_UNIT:-block}
base=${MUTANT_BASE:-}
timeout_seconds=${MUTANT_PROOF_TIMEOUT:-1800}
# MUTANT_DPROVE_FLAGS adds options to dprove, such as a lower induction depth.
dprove_flags=${MUTANT_DPROVE_FLAGS:-}

case $level in
  1) defines="" ;;
  2) defines="NSG_SECTIONS=2" ;;
  *) echo "FAIL mutant $name level $level: unknown level"; exit 1 ;;
esac

# RTL COPIES
rm -rf "$work"
mkdir -p "$work/gold" "$work/gate"
cp -r rtl "$work/gold/rtl"
cp -r rtl "$work/gate/rtl"
for copy in gold gate; do
  if [ -n "$base" ] && ! patch -s -p1 -d "$work/$copy" < "$base" >> "$work/patch.log" 2>&1; then
    echo "FAIL mutant $name level $level: $base does not apply (see $work/patch.log)"
    exit 1
  fi
done
if ! patch -s -p1 -d "$work/gate" < "$patch_file" >> "$work/patch.log" 2>&1; then
  echo "FAIL mutant $name level $level: $patch_file does not apply (see $work/patch.log)"
  exit 1
fi

# MITER
start=$(date +%s)
if ! MUTANT_GOLD=$work/gold/rtl MUTANT_GATE=$work/gate/rtl MUTANT_DEFINES=$defines MUTANT_UNIT=$unit \
    MUTANT_AIGER=$work/miter.aag yosys -q -l "$work/yosys.log" -c formal/mutant_miter.tcl > /dev/null 2>&1; then
  echo "FAIL mutant $name level $level: the miter was not built (see $work/yosys.log)"
  exit 1
fi
if ! tclsh formal/share_power_up.tcl "$work/miter.aag" "$work/miter.aag.map" "$work/miter.aig" "$@" \
    > "$work/share.log" 2>&1; then
  echo "FAIL mutant $name level $level: power-up state not shared (see $work/share.log)"
  exit 1
fi

# PROOF
# dprove merges the registers that both copies share by induction, retimes,
# and hands the rest to PDR. Interpolation is left out because it only
# delayed PDR on these miters.
timeout "$timeout_seconds" yosys-abc -c "read_aiger $work/miter.aig; print_stats; dprove -v -j $dprove_flags -T $timeout_seconds; write_cex -a $work/counterexample.aiw" \
  > "$work/abc.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -m1 '^Networks are' "$work/abc.log" | sed 's/[. ]*Time.*//')

if [ $status -eq 124 ]; then
  echo "FAIL mutant $name level $level: no verdict within $timeout_seconds s (see $work/abc.log)"
  exit 1
elif [ $status -ne 0 ]; then
  echo "FAIL mutant $name level $level: ABC stopped with status $status (see $work/abc.log)"
  exit 1
elif [ "$verdict" = "Networks are equivalent" ]; then
  if [ "$unit" = block ]; then
    echo "PASS mutant $name level $level: equivalent at the ports (ABC dprove, block miter, $seconds s)"
  else
    echo "PASS mutant $name level $level: equivalent at the outputs of nsg_cdc (ABC dprove, $unit miter, $seconds s)"
  fi
elif grep -qi '^Networks are not equivalent' "$work/abc.log"; then
  echo "FAIL mutant $name level $level: counterexample, $(grep -m1 'was asserted in frame' "$work/abc.log") ($seconds s, $work/counterexample.aiw)"
  exit 1
else
  echo "FAIL mutant $name level $level: undecided, ${verdict:-no verdict} ($seconds s, see $work/abc.log)"
  exit 1
fi
