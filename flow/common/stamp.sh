#!/usr/bin/env bash
# Input stamp
# Rewrite the stamp only when the content of an input changes, so that make reruns a stage
# for a changed input and never for a newer date alone.
set -euo pipefail

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
for input in "$@"; do
  if [[ ! -e $input ]]; then
    echo "stamp: FAIL, input $input is missing" >&2
    exit 1
  fi
done
sha256sum "$@" >"$stamp.new"
if [[ -f $stamp ]] && cmp -s "$stamp" "$stamp.new"; then
  rm "$stamp.new"
else
  mv "$stamp.new" "$stamp"
  echo "stamp: $(basename "$stamp") changed"
fi
