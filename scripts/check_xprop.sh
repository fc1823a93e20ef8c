#!/bin/bash
set -uo pipefail
netlist=$1
work=$2
mkdir -p "$work"

fail() {
  echo "FAIL xprop: $1"
  exit 1
}

[ -s "$netlist" ] || fail "netlist $netlist is missing"
command -v iverilog >/dev/null || fail "iverilog is not on PATH"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for file in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" $CHECK_SRAM_MODELS; do
  [ -s "$file" ] || fail "model $file is missing"
done

# CELL MODELS
# The kit's flops and latches change Q with no delay, so a flop behind more clock buffers than its
# neighbour takes the neighbour's new value. A copy of the models gives Q 100 ps.
sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #(0.1) (\2, \3);/' "$cells/sg13g2_stdcell.v" \
  > "$work/sg13g2_stdcell_q_delay.v"
delayed=$(grep -c 'buf #(0.1) (Q' "$work/sg13g2_stdcell_q_delay.v")
[ "$delayed" -gt 0 ] || fail "no flop output found in the kit's models to delay"

# SIMULATION
iverilog -g2012 -DFUNCTIONAL -s xprop_tb -o "$work/xprop.vvp" scripts/xprop_tb.sv "$netlist" \
  "$work/sg13g2_stdcell_q_delay.v" "$cells/sg13g2_udp.v" $CHECK_SRAM_MODELS > "$work/build.log" 2>&1 \
  || fail "iverilog failed (log $work/build.log)"
vvp -n "$work/xprop.vvp" +reset_ns="$CHECK_RESET_NS" > "$work/sim.log" 2>&1
status=$?
result=$(grep -E '^(PASS|FAIL) ' "$work/sim.log" | tail -1)
[ -n "$result" ] || fail "simulation gave no verdict, exit $status (log $work/sim.log)"
echo "$result"
[ $status -eq 0 ] && [[ $result == PASS* ]]
