#!/bin/bash
set -uo pipefail
name=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
result=$(grep -E '^(PASS|FAIL) ' "$log" | tail -1)

# A run that prints no result line, or whose exit status disagrees with its line, fails.
if [ -z "$result" ]; then
  echo "FAIL $name: no result line, exit status $status (log $log)"
  exit 1
fi
echo "$result"
if [[ $result == PASS* ]] && [ $status -ne 0 ]; then
  echo "FAIL $name: exit status $status after a PASS line (log $log)"
  exit 1
fi
[[ $result == PASS* ]]
