#!/bin/bash
set -uo pipefail
netlist=$1
work=$2
threads=${CHECK_THREADS:-4}
half=$(( threads > 1 ? threads / 2 : 1 ))
mkdir -p "$work"

fail() {
  echo "FAIL power: $1"
  exit 1
}

[ -s "$netlist" ] || fail "netlist $netlist is missing"
[ -s "$CHECK_CELL_MODELS" ] || fail "cell models $CHECK_CELL_MODELS are missing"
command -v verilator >/dev/null || fail "verilator is not on PATH"
command -v sta >/dev/null || fail "sta is not on PATH"
spef=${CHECK_SPEF:-}
if [ -z "$spef" ]; then
  [ "${ALLOW_NO_SPEF:-0}" = 1 ] || fail "no SPEF given (CHECK_SPEF), and ALLOW_NO_SPEF is not 1"
  parasitics="no SPEF given, so wires are not counted"
else
  [ -s "$spef" ] || fail "SPEF $spef is missing"
  parasitics="wires from $spef"
fi

# SIMULATORS
# The bench's workload run records every port of the netlist, and a harness of its own plays the record
# back into the same netlist with a dump. Verilator stops with an internal error when it traces the
# bench itself, so the dump cannot come from the bench's run.
models=("$netlist" "$CHECK_CELL_MODELS" tb/sg13g2_slgcp_1.sv $CHECK_SRAM_MODELS)
bench=(${CHECK_BENCH:-model/nsg_model.sv tb/nsg_tb.sv})
flags=(--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique
  -DFUNCTIONAL ${VERILOG_DEFINES:-})
rm -rf "$work/record_obj" "$work/replay_obj"
verilator "${flags[@]}" -j "$half" --top-module nsg_tb --Mdir "$work/record_obj" -o record \
  scripts/power_record.sv "${bench[@]}" "${models[@]}" > "$work/record_build.log" 2>&1 &
record_build=$!
verilator "${flags[@]}" -j "$half" --trace --trace-underscore --top-module power_replay_tb --Mdir "$work/replay_obj" \
  -o replay scripts/power_replay_tb.sv "${models[@]}" > "$work/replay_build.log" 2>&1 &
replay_build=$!
wait $record_build || fail "verilator build of the bench failed (log $work/record_build.log)"
wait $replay_build || fail "verilator build of the replay failed (log $work/replay_build.log)"

# WORKLOAD RUN
"$work/record_obj/record" $CHECK_WORKLOAD +record_file="$work/ports.txt" > "$work/workload.log" 2>&1
status=$?
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$work/workload.log" | tail -1)
if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
  first=$(grep -m1 -E 'CHECK FAILED|BENCH FAIL|%Error' "$work/workload.log")
  fail "the workload run ($CHECK_WORKLOAD) does not pass on $netlist: ${first:-no verdict} (log $work/workload.log)"
fi
figure() {
  grep -E "^FIGURE $1 " "$work/workload.log" | tail -1 | awk '{print $3}'
}
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
load_start=$(figure load_start_ns)
load_end=$(figure load_end_ns)
for value in "$idle_start" "$idle_end" "$load_start" "$load_end"; do
  [[ $value =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "the workload run printed no complete idle and load windows"
done

# ACTIVITY
replay() {
  "$work/replay_obj/replay" +record_file="$work/ports.txt" +dump_file="$work/$1.vcd" \
    +dump_from_ns="$2" +dump_to_ns="$3" > "$work/replay_$1.log" 2>&1
}
replay idle "$idle_start" "$idle_end" &
idle_replay=$!
replay load "$load_start" "$load_end" &
load_replay=$!
wait $idle_replay
wait $load_replay
for window in idle load; do
  result=$(grep -E '^(PASS|FAIL) ' "$work/replay_$window.log" | tail -1)
  [[ $result == PASS* ]] || fail "replay of the $window window: ${result:-no verdict} (log $work/replay_$window.log)"
done

# POWER
analyse() {
  CHECK_NETLIST=$netlist CHECK_SPEF=$spef CHECK_VCD=$work/$1.vcd CHECK_VCD_SCOPE=power_replay_tb/dut \
    CHECK_WINDOW=$1 sta -no_init -no_splash -exit scripts/power_report.tcl > "$work/power_$1.log" 2>&1
}
analyse idle &
idle_power=$!
analyse load &
load_power=$!
wait $idle_power
wait $load_power
for window in idle load; do
  result=$(grep -E '^FAIL ' "$work/power_$window.log" | tail -1)
  [ -z "$result" ] || { echo "$result"; exit 1; }
  grep -qE "^WINDOW $window " "$work/power_$window.log" || fail "no power figure for the $window window (log $work/power_$window.log)"
done
read -r _ _ _ idle_cells _ idle_macros _ < <(grep -E '^WINDOW idle ' "$work/power_idle.log")
read -r _ _ _ load_cells _ load_macros _ < <(grep -E '^WINDOW load ' "$work/power_load.log")

# VERDICT
python3 - "$idle_cells" "$load_cells" "$load_macros" "$CHECK_POWER_MAX" "$parasitics" \
  "$idle_start-$idle_end" "$load_start-$load_end" <<'EOF'
import sys
idle, load, macros, limit = (float(value) for value in sys.argv[1:5])
parasitics, idle_window, load_window = sys.argv[5:8]
if load <= 0:
    print(f"FAIL power: full-load standard-cell power is {load:.3e} W")
    sys.exit(1)
ratio = idle / load
line = (f"idle {idle * 1e3:.3f} mW over full load {load * 1e3:.3f} mW of standard cells is {100 * ratio:.1f}%, "
        f"at most {100 * limit:.0f}% (typical corner, windows {idle_window} and {load_window} ns, "
        f"SRAMs left out, {macros * 1e3:.3f} mW at full load; {parasitics})")
print(("PASS" if ratio <= limit else "FAIL") + " power: " + line)
sys.exit(0 if ratio <= limit else 1)
EOF
