#!/usr/bin/env bash
# Clock gates of release 1.4 against release 1.3
# Proves each module that took a new clock gate equivalent to its release 1.3 version, with every
# gated flop read as a flop with its gate's enable. --self-test plants a wrong enable and expects
# the proof to fail.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${WORK:-$root/build/gate_equivalence}
release=${RELEASE:-b200487}
rm -rf "$work" && mkdir -p "$work/release"

# Take release 1.3's RTL from its record commit
echo "gate equivalence: release 1.3's RTL from $release"
if ! git -C "$root" archive "$release" rtl | tar -x -C "$work/release"; then
  echo "gate equivalence: FAIL cannot read rtl/ of $release"
  exit 1
fi

# Apply release 1.4's fabric reset mend to release 1.3's slave, so that its proof covers the gates alone
if ! patch -s -d "$work/release" -p1 < "$here/ahb_reset.patch"; then
  echo "gate equivalence: FAIL the fabric reset mend does not apply to release 1.3's slave"
  exit 1
fi

if [[ ${1:-} == --self-test ]]; then
  # Open the spare entry's gate on every accepted event instead of its own load
  mkdir -p "$work/faulty"
  cp -r "$root/rtl" "$work/faulty/"
  sed -i 's/\.enable   (spare_load)/.enable   (accept)/' "$work/faulty/rtl/receive_skid.sv"
  output=$(WORK=$work/self_test bash "$here/prove.sh" "$work/release/rtl" "$work/faulty/rtl" \
    receive_skid receive_skid "" receive_skid.sv)
  echo "$output"
  if ! grep -q "Found a total of [0-9]* unproven" <<<"$output"; then
    echo "gate equivalence: FAIL the planted enable left no unproven cell"
    exit 1
  fi
  echo "gate equivalence: pass, the planted enable fails the proof"
  exit 0
fi
WORK=$work/proof bash "$here/prove.sh" "$work/release/rtl" "$root/rtl"
