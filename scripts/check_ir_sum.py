#!/usr/bin/env python3
"""Static drop of both levels together"""

import argparse
import json
import sys

NAME = "ir sum"
LIMIT_PCT = 3.0


def level_drop(label, path):
    # Read the worst rail's drop of one level from its signoff report
    try:
        with open(path, encoding="utf-8") as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, f"{label}: cannot read {path} ({error})"
    check = report.get("checks", {}).get("ir")
    # "open" is a check that ran and failed under a row of signoff/pending: its figure stands
    if not isinstance(check, dict) or check.get("status") not in ("pass", "fail", "open"):
        status = check.get("status") if isinstance(check, dict) else "absent"
        return None, f"{label}: the ir check in {path} did not run ({status})"
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        return None, f"{label}: {path} has no figure ir_drop_pct"
    for item in check.get("items", []):
        print(f"{NAME}: {label} {item.get('name')}: {item.get('text')}")
    return float(figure), f"{label}: {figure:.4f}% from {path} (signoff verdict {report.get('verdict')})"


def main():
    parser = argparse.ArgumentParser(description=f"add both levels' static drop and hold it to {LIMIT_PCT}%")
    parser.add_argument("--partition", required=True, help="report.json of link_partition's signoff run")
    parser.add_argument("--top", required=True, help="report.json of spike_router's signoff run")
    arguments = parser.parse_args()

    passed = 0
    failed = 0
    drops = []
    for label, path in (("link_partition", arguments.partition), ("spike_router", arguments.top)):
        drop, text = level_drop(label, path)
        if drop is None:
            print(f"{NAME}: FAIL {text}")
            failed += 1
        else:
            print(f"{NAME}: pass {text}")
            passed += 1
            drops.append(drop)

    # The drops add, because a partition's rails hang from the top's grid
    if len(drops) == 2:
        total = sum(drops)
        verdict = "pass" if total <= LIMIT_PCT else "FAIL"
        print(f"{NAME}: {verdict} sum {drops[0]:.4f}% + {drops[1]:.4f}% = {total:.4f}% against {LIMIT_PCT}%")
        if total <= LIMIT_PCT:
            passed += 1
        else:
            failed += 1
    else:
        print(f"{NAME}: FAIL sum not formed, a level's figure is missing")
        failed += 1

    print(f"{NAME}: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
