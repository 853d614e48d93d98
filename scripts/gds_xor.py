#!/usr/bin/env python3
"""GDS XOR by layer"""

# Run with the Python that has the klayout module: $PYTHON_EXE scripts/gds_xor.py FIRST SECOND

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as kdb

NAME = "gds xor"

# Layers that a metal-only change may alter. Every other layer of the kit's table is held as a base
# layer: the front-end layers, implants and wells, and the marker, text and pad layers, which a
# metal change never draws either.
METAL_STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
LAYER_TABLE = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


class Failure(Exception):
    pass


# Names of the kit's layers by layer and datatype, in the table's order
def read_layer_table(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read the kit's layer table {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name") or ""
        source = (entry.findtext("source") or "").split("@")[0]
        try:
            number, datatype = (int(field) for field in source.split("/"))
        except ValueError:
            continue
        names.setdefault((number, datatype), name)
    missing = [layer for layer in METAL_STACK if f"{layer}.drawing" not in names.values()]
    if missing:
        raise Failure(f"the kit's layer table {path} has no {', '.join(missing)}")
    return names


def read_layout(path):
    if not Path(path).is_file():
        raise Failure(f"cannot read {path}: no such file")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    return layout


def top_cell(layout, path, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise Failure(f"{path} has no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path} has top cells {', '.join(cell.name for cell in tops) or 'none'}; name one with --top")
    return tops[0]


# Labels that one layout has and the other lacks, cell by cell
def label_differences(first, second):
    counts = {}
    current = {}
    diff = kdb.LayoutDiff()
    diff.on_begin_layer(lambda info, first_index, second_index: current.update(layer=(info.layer, info.datatype)))

    def tally(text, _property):
        counts[current["layer"]] = counts.get(current["layer"], 0) + 1

    diff.on_text_in_a_only(tally)
    diff.on_text_in_b_only(tally)
    diff.compare(first, second, kdb.LayoutDiff.Verbose | kdb.LayoutDiff.NoLayerNames | kdb.LayoutDiff.NoProperties)
    return counts


def count(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def table_lines(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def compare(arguments):
    started = time.time()
    if arguments.out:
        Path(arguments.out).unlink(missing_ok=True)
    names = read_layer_table(arguments.layer_table)
    order = {key: position for position, key in enumerate(names)}

    # Read both layouts
    first = read_layout(arguments.first)
    second = read_layout(arguments.second)
    first_top = top_cell(first, arguments.first, arguments.top)
    second_top = top_cell(second, arguments.second, arguments.top)
    if first_top.name != second_top.name:
        raise Failure(f"the top cells differ: {first_top.name} in {arguments.first}, "
                      f"{second_top.name} in {arguments.second}")
    if abs(first.dbu - second.dbu) > 1e-12:
        raise Failure(f"database units differ: {first.dbu} and {second.dbu} um")
    dbu = first.dbu
    print(f"{NAME}: {arguments.first} against {arguments.second}, top cell {first_top.name} "
          f"(read in {time.time() - started:.0f} s)", flush=True)

    # Give both layouts every layer of either
    layers = set()
    for layout in (first, second):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    for layout in (first, second):
        for number, datatype in layers:
            layout.layer(number, datatype)
    layers = sorted(layers, key=lambda key: (order.get(key, len(order)), key))

    # Read the frozen layers by the kit's names, a whole layer or one datatype
    frozen = set()
    for name in [name.strip() for group in arguments.frozen for name in group.split(",") if name.strip()]:
        matched = [key for key, full in names.items() if name in (full, full.split(".")[0])]
        if not matched:
            raise Failure(f"--frozen {name} names no layer of the kit's table")
        frozen.update(matched)

    step_started = time.time()
    labels = label_differences(first, second)
    print(f"{NAME}: labels compared cell by cell in {time.time() - step_started:.0f} s", flush=True)

    # XOR each layer through the hierarchy
    # Both layouts share one deep shape store, so that cells that agree cancel without being
    # flattened. Only the difference is flattened, to measure it and count its merged polygons.
    store = kdb.DeepShapeStore()
    store.threads = arguments.threads
    rows = []
    failures = []
    for number, datatype in layers:
        layer_started = time.time()
        name = names.get((number, datatype), f"{number}/{datatype}")
        held = name.split(".")[0] not in METAL_STACK
        first_region = kdb.Region(first_top.begin_shapes_rec(first.layer(number, datatype)), store)
        second_region = kdb.Region(second_top.begin_shapes_rec(second.layer(number, datatype)), store)
        difference = first_region ^ second_region
        area = 0.0
        polygons = 0
        if not difference.is_empty():
            difference.flatten()
            flat = difference.merged()
            area = flat.area() * dbu * dbu
            polygons = flat.count()
        texts = labels.get((number, datatype), 0)
        role = "base" if held else ("frozen" if (number, datatype) in frozen else "metal")
        rows.append([name, f"{number}/{datatype}", role, f"{area:.3f}", polygons, texts])
        print(f"{NAME}: {name} {number}/{datatype}: {area:.3f} um2, {count(polygons, 'polygon')}, "
              f"{count(texts, 'label')} ({time.time() - layer_started:.0f} s)", flush=True)
        if (held or (number, datatype) in frozen) and (polygons or texts):
            kind = "base" if held else "frozen"
            failures.append(f"{kind} layer {name} ({number}/{datatype}) differs: {area:.3f} um2 in "
                            f"{count(polygons, 'polygon')}, {count(texts, 'label')}")

    # Report
    lines = [f"{NAME}: {arguments.first} against {arguments.second}, top cell {first_top.name}, "
             f"flattened with its fill", ""]
    lines += table_lines(["Layer", "GDS", "Class", "XOR um2", "Polygons", "Labels"], rows)
    lines.append("")
    changed = [row[0] for row in rows if row[4] or row[5]]
    lines.append(f"{NAME}: {len(rows)} layers, {len(changed)} differ{': ' + ', '.join(changed) if changed else ''}")
    for failure in failures:
        lines.append(f"{NAME}: FAIL {failure}")
    if not failures:
        lines.append(f"{NAME}: pass no base{' or frozen' if frozen else ''} layer differs")
    lines.append(f"{NAME}: {0 if failures else 1} passed, {1 if failures else 0} failed "
                 f"({time.time() - started:.0f} s)")
    print("\n".join(lines), flush=True)
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="XOR of two GDS files layer by layer through the top cell's hierarchy")
    parser.add_argument("first", help="reference GDS")
    parser.add_argument("second", help="GDS compared with it")
    parser.add_argument("--top", help="top cell, when a file has more than one")
    parser.add_argument("--frozen", action="append", default=[],
                        help="metal layers that must not differ, comma separated, by the kit's names (Metal4 or "
                        "Metal4.filler)")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--layer-table", default=str(LAYER_TABLE), help="the kit's layer properties file")
    arguments = parser.parse_args()
    try:
        return compare(arguments)
    except Failure as failure:
        print(f"{NAME}: FAIL {failure}")
    except Exception as error:
        print(f"{NAME}: FAIL {type(error).__name__}: {error}")
    print(f"{NAME}: 0 passed, 1 failed")
    return 1


if __name__ == "__main__":
    sys.exit(main())
