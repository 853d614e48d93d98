#!/usr/bin/env python3
"""Compare a partition's timing views with a release's."""

import argparse
import re
import sys

INSERTION = ("min_clock_tree_path", "max_clock_tree_path")


def fail(message):
    print(f"compare views: FAIL {message}", flush=True)
    sys.exit(1)


def arcs(path):
    """Each table of a Liberty view by pin, related pin, timing type and table name."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    tables = {}
    pin = related = kind = table = None
    for line in text.splitlines():
        if match := re.match(r'\s*pin\("([^"]+)"\)', line):
            pin, related, kind = match.group(1), None, None
        elif match := re.match(r'\s*related_pin : "([^"]+)"', line):
            related = match.group(1)
        elif match := re.match(r"\s*timing_type : (\w+);", line):
            kind = match.group(1)
        elif match := re.match(r"\s*(\w+)\((?:\w+)?\) \{", line):
            table = match.group(1)
        elif match := re.match(r'\s*values\("([^"]+)"\)', line):
            key = (pin, related, kind, table)
            tables.setdefault(key, []).extend(float(value) for value in match.group(1).split(","))
    if not any(key[2] in INSERTION for key in tables):
        fail(f"{path} has no clock insertion ({' or '.join(INSERTION)})")
    return tables


parser = argparse.ArgumentParser()
parser.add_argument("released", help="folder of the release's views")
parser.add_argument("patched", help="folder of the patched views")
parser.add_argument("--cell", default="link_partition")
parser.add_argument("--corners", default="slow,typ,fast")
args = parser.parse_args()

failed = False
for corner in args.corners.split(","):
    released = arcs(f"{args.released}/{args.cell}_{corner}.lib")
    patched = arcs(f"{args.patched}/{args.cell}_{corner}.lib")
    if set(released) != set(patched):
        fail(f"{corner}: the views have different arcs: {sorted(set(released) ^ set(patched), key=str)[:5]}")

    # Clock insertion must be equal, to the view's last digit
    for key in sorted(released, key=str):
        if key[2] in INSERTION:
            same = released[key] == patched[key]
            failed |= not same
            print(f"compare views: {corner} {key[0]} {key[2]} {key[3]}: {released[key]} ns, patched "
                  f"{patched[key]} ns, {'equal' if same else 'DIFFERENT'}", flush=True)

    # Report every other arc that moved, largest first
    moved = []
    for key in released:
        if key[2] not in INSERTION and released[key] != patched[key]:
            delta = max(abs(a - b) for a, b in zip(released[key], patched[key]))
            moved.append((delta, key))
    moved.sort(reverse=True)
    others = sum(1 for key in released if key[2] not in INSERTION)
    print(f"compare views: {corner}: {len(moved)} of {others} other tables moved, "
          f"at most {moved[0][0] * 1000 if moved else 0:.2f} ps", flush=True)
    for delta, key in moved[:8]:
        print(f"compare views: {corner}   {key[0]} {key[2]} {key[3]} from {key[1]}: {delta * 1000:.2f} ps", flush=True)

if failed:
    fail("the clock insertion differs from the release's")
print("compare views: PASS, the clock insertion equals the release's at every corner", flush=True)
