#!/usr/bin/env python3
"""Endpoint slack with and without metal fill"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_tally import Tally  # noqa: E402

NAME = "fill timing"
LINE = re.compile(r"^(setup|hold) (\S+) (-?\d+\.\d+)$")

# Checks of the table: the check, the corner, and how many of the worst endpoints it lists
CHECKS = [("setup", "slow"), ("hold", "slow"), ("hold", "fast")]


def read_slack(path):
    """Worst slack of each endpoint and check, or the reason that the file can't be read"""
    if not path.is_file():
        return None, f"missing {path}"
    slack = {"setup": {}, "hold": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = LINE.match(line)
        if not match:
            return None, f"{path} line {number} unparsed: {line[:80]}"
        check, endpoint, value = match.group(1), match.group(2), float(match.group(3))
        slack[check][endpoint] = min(value, slack[check].get(endpoint, value))
    for check, endpoints in slack.items():
        if not endpoints:
            return None, f"{path} has no {check} endpoint"
    return slack, None


def main():
    parser = argparse.ArgumentParser(description="compare endpoint slack without and with fill, one level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--dir", required=True, help="folder of VARIANT_MODE_CORNER.slack files")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    tally = Tally(NAME)
    folder = Path(arguments.dir)
    lines = []
    verdicts = []

    def verdict(ok, text):
        tally.verdict(ok, text)
        verdicts.append(f"{NAME}: {'pass' if ok else 'FAIL'} {text}")
    for mode in arguments.modes.split():
        for check, corner in CHECKS:
            label = f"{arguments.level} {mode} {check} at {corner}"

            # Read both sessions' endpoints
            slack = {}
            for variant in ("nofill", "fill"):
                slack[variant], problem = read_slack(folder / f"{variant}_{mode}_{corner}.slack")
                if problem:
                    verdict(False, f"{label}: {problem}")
            if not slack["nofill"] or not slack["fill"]:
                continue
            without = slack["nofill"][check]
            with_fill = slack["fill"][check]
            if without.keys() != with_fill.keys():
                verdict(False, f"{label}: {len(without.keys() ^ with_fill.keys())} endpoints are timed "
                              "in one session and not the other")
                continue

            # List the worst endpoints without fill
            worst = sorted(without, key=lambda endpoint: (without[endpoint], endpoint))[:arguments.count]
            width = max(len(endpoint) for endpoint in worst)
            lines.append(f"{label}, the {len(worst)} worst endpoints without fill (ns)")
            lines.append(f"  {'endpoint':<{width}}  {'without':>8}  {'with':>8}  {'change':>8}")
            for endpoint in worst:
                lines.append(f"  {endpoint:<{width}}  {without[endpoint]:8.3f}  {with_fill[endpoint]:8.3f}"
                             f"  {with_fill[endpoint] - without[endpoint]:+8.3f}")

            # Sum up every endpoint
            changes = {endpoint: with_fill[endpoint] - without[endpoint] for endpoint in without}
            largest = min(changes, key=lambda endpoint: (changes[endpoint], endpoint))
            worst_fill = min(with_fill, key=lambda endpoint: (with_fill[endpoint], endpoint))
            lines.append(f"  {len(without)} endpoints: worst {min(without.values()):.3f} ns without fill, "
                         f"{with_fill[worst_fill]:.3f} ns with fill ({worst_fill}); largest loss "
                         f"{changes[largest]:+.3f} ns ({largest}), mean change "
                         f"{sum(changes.values()) / len(changes):+.4f} ns")
            lines.append("")
            verdict(with_fill[worst_fill] >= 0, f"{label}: worst slack with fill {with_fill[worst_fill]:.3f} ns, "
                          f"{min(without.values()):.3f} ns without")

    # Write the table
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(verdicts + [""] + lines) + "\n")
    print("\n".join(lines))
    print(f"{NAME}: wrote {out}")
    return tally.finish()


if __name__ == "__main__":
    sys.exit(main())
