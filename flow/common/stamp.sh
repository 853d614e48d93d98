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
# Stage settings given on make's command line count as an input too
if [[ -n ${STAMP_TEXT:-} ]]; then
  printf '%s  (settings)\n' "$(printf '%s' "$STAMP_TEXT" | sha256sum | cut -d' ' -f1)" >>"$stamp.new"
fi
if [[ -f $stamp ]] && cmp -s "$stamp" "$stamp.new"; then
  rm "$stamp.new"
else
  mv "$stamp.new" "$stamp"
  echo "stamp: $(basename "$stamp") changed"
fi
