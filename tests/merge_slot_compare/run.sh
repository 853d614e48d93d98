#!/bin/bash
# Compare the merge slot before and after the closure change of rtl/merge_slot.sv, cycle by cycle
#
# The slot of commit d4411a5 (the last before the change) is taken from git and renamed
# merge_slot_old; both slots get the same random arrivals and pops (a pop only while the slot is
# occupied, as merge_choice grants), and the bench compares their outputs and every valid held
# entry after each edge. Usage: tests/merge_slot_compare/run.sh [slot file | --self-test].
# --self-test runs two wrong slots (a pop that keeps the valid bits unshifted, and a store gate
# that opens on arrivals only) and fails unless the bench catches both.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
if [ "${1:-}" = "--self-test" ]; then
  bad=$(mktemp -d)
  trap 'rm -rf "$bad"' EXIT
  sed 's/assign store_valid\[k\] = pop ? insert_valid\[k+1\]/assign store_valid[k] = pop ? insert_valid[k]/' \
    "$root/rtl/merge_slot.sv" > "$bad/unshifted.sv"
  sed 's/assign store_enable = arrival_valid || held_valid\[0\];/assign store_enable = arrival_valid;/' \
    "$root/rtl/merge_slot.sv" > "$bad/arrival_gate.sv"
  for wrong in "$bad/unshifted.sv" "$bad/arrival_gate.sv"; do
    if cmp -s "$wrong" "$root/rtl/merge_slot.sv"; then
      echo "self-test: FAIL, $(basename "$wrong") is not a change"; exit 1
    fi
    if "$0" "$wrong" > "$bad/log" 2>&1; then
      echo "self-test: FAIL, $(basename "$wrong") passed"; exit 1
    fi
    echo "self-test: $(basename "$wrong") caught: $(grep '^done:' "$bad/log")"
  done
  exit 0
fi
slot=${1:-$root/rtl/merge_slot.sv}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
git -C "$root" show d4411a5:rtl/merge_slot.sv | sed 's/^module merge_slot /module merge_slot_old /' > "$work/old.sv"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb -Mdir "$work/obj" -o sim \
  "$root/rtl/router_pkg.sv" "$here/clock_gate_model.sv" "$root/rtl/clock_gate.sv" "$work/old.sv" "$slot" \
  "$here/compare_tb.sv" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }
"$work/obj/sim" | tee "$work/run.log" | grep -v '^-'
grep -q '^done: 0 errors' "$work/run.log"
