#!/bin/bash
set -uo pipefail
netlist=$1
work=$2
threads=${CHECK_THREADS:-4}
mkdir -p "$work"

fail() {
  echo "FAIL scan: $1"
  exit 1
}

[ -s "$netlist" ] || fail "netlist $netlist is missing"
[ -s "$CHECK_CELL_MODELS" ] || fail "cell models $CHECK_CELL_MODELS are missing"
command -v verilator >/dev/null || fail "verilator is not on PATH"

# CHAINS FROM THE NETLIST
CHECK_NETLIST=$netlist CHECK_CHAINS=8 CHECK_CHAIN_ARGS=$work/chains.args \
  openroad -no_init -no_splash -threads "$threads" -exit scripts/scan_chains.tcl > "$work/chains.log" 2>&1
grep -E '^(off the chains|spare flops off the chains): ' "$work/chains.log"
result=$(grep -E '^(PASS|FAIL) ' "$work/chains.log" | tail -1)
[ -z "$result" ] || { echo "$result"; exit 1; }
[ -s "$work/chains.args" ] || fail "chain tracing gave no lengths (log $work/chains.log)"
spares=$(sed -n 's/^spare flops off the chains: //p' "$work/chains.log")
[ -n "$spares" ] || fail "chain tracing gave no count of spare flops (log $work/chains.log)"

# SIMULATION
# Cells come from the kit's Liberty, with the clock gate's model from the bench. The SRAMs only need to
# compile, since scan_mode holds them disabled.
rm -rf "$work/obj"
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb \
  --x-initial unique -DFUNCTIONAL --Mdir "$work/obj" -o scan_shift \
  scripts/scan_shift_tb.sv "$netlist" "$CHECK_CELL_MODELS" tb/sg13g2_slgcp_1.sv \
  $CHECK_SRAM_MODELS > "$work/build.log" 2>&1 || fail "verilator build failed (log $work/build.log)"

# Every flop starts from a random value, which the pattern must flush out.
"$work/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+7 $(cat "$work/chains.args") \
  > "$work/sim.log" 2>&1
status=$?
result=$(grep -E '^(PASS|FAIL) ' "$work/sim.log" | tail -1)
[ -n "$result" ] || fail "simulation gave no verdict, exit $status (log $work/sim.log)"
if [[ $result == PASS* ]]; then
  result="$result, $spares spare flops off the chains"
fi
echo "$result"
[ $status -eq 0 ] && [[ $result == PASS* ]]
