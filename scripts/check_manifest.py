#!/usr/bin/env python3
"""Check built files against a release's tape-out manifest."""

import argparse
import hashlib
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("manifest")
parser.add_argument("--root", default=".", help="folder that the manifest's paths count from")
args = parser.parse_args()

try:
    lines = open(args.manifest).read().splitlines()
except OSError as error:
    print(f"manifest: FAIL cannot read {args.manifest}: {error}")
    sys.exit(1)

checked = 0
failed = 0
for number, line in enumerate(lines, 1):
    if not line.strip() or line.startswith("#"):
        continue
    match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
    if not match:
        print(f"manifest: FAIL {args.manifest}:{number}: unparsed line '{line}'")
        sys.exit(1)
    expected, path = match.groups()
    full = os.path.join(args.root, path)
    if not os.path.isfile(full):
        print(f"manifest: FAIL {path} is missing")
        failed += 1
        continue
    digest = hashlib.sha256()
    with open(full, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    found = digest.hexdigest()
    checked += 1
    if found == expected:
        print(f"manifest: {path} equals the release's")
    else:
        print(f"manifest: FAIL {path} has sha256 {found}, the release {expected}")
        failed += 1

listed = sum(1 for line in lines if line.strip() and not line.startswith("#"))
if listed == 0:
    print(f"manifest: FAIL {args.manifest} lists no file")
    sys.exit(1)
if failed:
    print(f"manifest: FAIL {failed} of {listed} files differ from {args.manifest}")
    sys.exit(1)
print(f"manifest: PASS, {checked} files equal {args.manifest}")
