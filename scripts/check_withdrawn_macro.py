#!/usr/bin/env python3
"""Withdrawn memory check"""

import argparse
import re
import sys

WITHDRAWN = "RM_IHPSG13_1P_1024x64_c2_bm_bist"


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def netlist_instances(text):
    # Match "MASTER [#(...)] NAME (" with plain or escaped instance names
    pattern = re.compile(
        r"(?<![\w$\\])" + WITHDRAWN + r"\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(",
        re.S,
    )
    return [match.group(1) for match in pattern.finditer(strip_comments(text))]


def def_instances(text):
    match = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if match is None:
        raise ValueError("no COMPONENTS section")
    names = []
    for component in match.group(1).split(";"):
        words = component.split()
        if len(words) >= 3 and words[0] == "-" and words[2] == WITHDRAWN:
            names.append(words[1])
    return names


def main():
    parser = argparse.ArgumentParser(description=f"fail when a netlist or DEF instantiates {WITHDRAWN}")
    parser.add_argument("files", nargs="+", help="Verilog netlists (.v) and DEF files (.def)")
    arguments = parser.parse_args()

    failures = 0
    for path in arguments.files:
        try:
            with open(path, encoding="utf-8", errors="replace") as handle:
                text = handle.read()
            if path.endswith(".def"):
                names = def_instances(text)
            elif path.endswith(".v"):
                names = netlist_instances(text)
            else:
                raise ValueError("neither .v nor .def")
        except (OSError, ValueError) as error:
            print(f"withdrawn macro: FAIL {path}: cannot check ({error})")
            failures += 1
            continue
        if names:
            print(f"withdrawn macro: FAIL {path}: {len(names)} instance(s) of {WITHDRAWN}: {' '.join(names[:8])}")
            failures += 1
        else:
            print(f"withdrawn macro: pass {path}")

    print(f"withdrawn macro: {len(arguments.files) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
