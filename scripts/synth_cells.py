#!/usr/bin/env python3
"""Synthesized cell count"""

import argparse
import collections
import re
import sys


def read_library(paths):
    cells = {}
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
        starts = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            area = re.search(r"\barea\s*:\s*([\d.]+)", body)
            cells[match.group(1)] = {
                "area": float(area.group(1)) if area else 0.0,
                "flop": re.search(r"\bff\s*\(", body) is not None,
                "latch": re.search(r"\blatch\s*\(", body) is not None,
                "gate": "clock_gating_integrated_cell" in body,
            }
    return cells


def count_instances(netlist, cells):
    with open(netlist, encoding="utf-8", errors="replace") as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    counts = collections.Counter()
    for match in re.finditer(r"^\s*(\w+)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if match.group(1) in cells:
            counts[match.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="count logic cells and the starting area of a synthesized netlist")
    parser.add_argument("netlist")
    parser.add_argument("libraries", nargs="+", help="Liberty files of the cells and macros")
    parser.add_argument("--scan-area", type=float, default=None,
                        help="area of a scan flop, by default that of sg13g2_sdfrbpq_1")
    arguments = parser.parse_args()

    cells = read_library(arguments.libraries)
    counts = count_instances(arguments.netlist, cells)
    if not counts:
        print(f"cells: FAIL, no library cell found in {arguments.netlist}")
        return 1
    scan_area = arguments.scan_area or cells["sg13g2_sdfrbpq_1"]["area"]

    groups = collections.Counter()
    area = collections.Counter()
    for name, count in counts.items():
        cell = cells[name]
        if name.startswith("RM_"):
            group = "macros"
        elif re.match(r"sg13g2_(buf|dlygate)", name):
            group = "buffers"
        elif re.match(r"sg13g2_tie(hi|lo)", name):
            group = "ties"
        elif cell["flop"]:
            group = "flops"
        elif cell["latch"]:
            group = "latches"
        elif cell["gate"]:
            group = "clock gates"
        else:
            group = "combinational"
        groups[group] += count
        area[group] += count * cell["area"]
        if group == "flops":
            area["flops as scan"] += count * scan_area

    logic = groups["combinational"] + groups["flops"] + groups["latches"] + groups["clock gates"]
    cell_area = sum(area[group] for group in groups if group != "macros")
    scan_cell_area = cell_area - area["flops"] + area["flops as scan"]

    print(f"cells: {arguments.netlist}")
    for group in ("combinational", "flops", "latches", "clock gates", "buffers", "ties", "macros"):
        print(f"cells:   {group:14s} {groups[group]:8d} {area[group]:12.1f} um2")
    print(f"cells: logic cells without buffers and ties {logic}")
    print(f"cells: standard cell area {cell_area:.1f} um2, with every flop at {scan_area:.3f} um2 {scan_cell_area:.1f} um2")
    print(f"cells: macro area {area['macros']:.1f} um2")
    print(f"cells: starting area, scan flops and macros, {scan_cell_area + area['macros']:.1f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
