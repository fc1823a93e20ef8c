#!/bin/bash
set -uo pipefail
level=$1
def=$2
digests=$3

# The released layout is rebuilt from the committed sources. Its final DEF must be the one delivered, byte for
# byte, or the change would be made on another layout.
expected=$(awk -v level="$level" '$1 == level {print $2}' "$digests")
if [ -z "$expected" ]; then
  echo "FAIL digest: $digests has no digest for $level"
  exit 1
fi
if [ ! -s "$def" ]; then
  echo "FAIL digest: $def is missing"
  exit 1
fi
actual=$(sha256sum "$def" | cut -d' ' -f1)
echo "recorded with: $(sed -n 's/^# tools: //p' "$digests")"
echo "rebuilt with:  $(yosys -V); $(openroad -version 2>&1 | tail -1)"
if [ "$actual" != "$expected" ]; then
  echo "FAIL digest: $def of $level has SHA-256 $actual, and the released one $expected"
  exit 1
fi
echo "PASS digest: $def of $level equals the released DEF (SHA-256 $actual)"
