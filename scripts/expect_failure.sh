#!/usr/bin/env bash
# Expected failure
# Pass only when the command fails and says why, so that a crash or a missing file never
# stands in for the failure that a bad input should cause.
set -uo pipefail

pattern=$1
shift
output=$("$@" 2>&1)
status=$?
printf '%s\n' "$output" | grep -E 'FAIL|Error' | head -20
if [[ $status -eq 0 ]]; then
  echo "expected failure: FAIL, the command passed: $*"
  exit 1
fi
# Read the whole output, since grep -q stops at the first match and pipefail then counts the
# writer's broken pipe as a miss
if ! printf '%s\n' "$output" | grep -E "$pattern" > /dev/null; then
  echo "expected failure: FAIL, the command failed without '$pattern': $*"
  exit 1
fi
echo "expected failure: pass, failed with '$pattern'"
