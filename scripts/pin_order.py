#!/usr/bin/env python3
"""Pin order of a block's edges"""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

NAME = "pin order"
EDGES = ["north", "east", "south", "west"]
HEADER = "edge\tpin\tposition_um\tlayer"
SHOWN = 12


def transform(orient, x, y):
    # DEF orientations applied to a pin shape's offset
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orient]


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    pins = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not units or not die or not pins:
        raise ValueError("no UNITS, DIEAREA or PINS section")
    dbu = int(units.group(1))
    points = [tuple(map(int, point)) for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    die_box = (min(xs), min(ys), max(xs), max(ys))

    # One row for each placed port of every signal pin
    statements = [statement.strip() for statement in pins.group(2).split(";") if statement.strip()]
    if len(statements) != int(pins.group(1)):
        raise ValueError(f"PINS declares {pins.group(1)} pins and holds {len(statements)}")
    rows = []
    for statement in statements:
        words = statement.split()
        if words[0] != "-":
            raise ValueError(f"unread pin statement: {statement[:80]}")
        pin = words[1].replace("\\", "")
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        if use in ("POWER", "GROUND"):
            continue
        for port in re.split(r"\+\s*PORT\b", statement)[1:] or [statement]:
            layer = re.search(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not layer or not place:
                raise ValueError(f"pin {pin} has a port without a layer shape or a placement")
            x0, y0, x1, y1 = map(int, layer.groups()[1:])
            px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            corners = [transform(orient, x, y) for x, y in ((x0, y0), (x1, y1))]
            box = (px + min(c[0] for c in corners), py + min(c[1] for c in corners),
                   px + max(c[0] for c in corners), py + max(c[1] for c in corners))
            rows.append((pin, layer.group(1), box))
    return dbu, die_box, rows


def pin_order(path):
    dbu, die, rows = read_def(path)
    lines = []
    for pin, layer, box in rows:
        # Place each shape on the die edge that it touches
        touches = {"west": box[0] <= die[0], "south": box[1] <= die[1], "east": box[2] >= die[2],
                   "north": box[3] >= die[3]}
        edges = [edge for edge in EDGES if touches[edge]]
        edge = edges[0] if len(edges) == 1 else "inside" if not edges else "corner"
        along = (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2
        lines.append((edge, along / dbu, pin, layer))
    order = {edge: index for index, edge in enumerate(EDGES + ["corner", "inside"])}
    lines.sort(key=lambda line: (order[line[0]], line[1], line[2]))
    return [HEADER] + [f"{edge}\t{pin}\t{along:.3f}\t{layer}" for edge, along, pin, layer in lines]


def def_from_odb(path, folder):
    # Write a DEF of the database so that the same reader serves both
    target = Path(folder) / (Path(path).stem + ".def")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", dir=folder, delete=False) as script:
        script.write(f"read_db {path}\nwrite_def {target}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                            capture_output=True, text=True)
    if result.returncode != 0 or not target.is_file():
        raise ValueError(f"openroad could not write a DEF of {path}")
    return target


def main():
    parser = argparse.ArgumentParser(description="emit or check a block's pin order from its final layout")
    parser.add_argument("layout", help="final DEF, or final .odb")
    parser.add_argument("--emit", help="write the pin order to this file")
    parser.add_argument("--check", help="committed pin order file that must equal the layout's")
    parser.add_argument("--work", default="build/checks/pin_order", help="folder for a DEF written from a database")
    arguments = parser.parse_args()

    try:
        layout = Path(arguments.layout)
        if not layout.is_file():
            raise ValueError(f"{layout} does not exist")
        if layout.suffix == ".odb":
            Path(arguments.work).mkdir(parents=True, exist_ok=True)
            layout = def_from_odb(layout.resolve(), arguments.work)
        lines = pin_order(layout)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"{NAME}: FAIL cannot read {arguments.layout}: {error}")
        print(f"{NAME}: 0 passed, 1 failed")
        return 1
    counts = {edge: sum(1 for line in lines[1:] if line.startswith(edge + "\t")) for edge in EDGES + ["corner", "inside"]}
    print(f"{NAME}: {arguments.layout}: " + ", ".join(f"{count} {edge}" for edge, count in counts.items() if count))

    passed = 0
    failed = 0
    if arguments.emit:
        Path(arguments.emit).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.emit).write_text("\n".join(lines) + "\n")
        print(f"{NAME}: pass wrote {arguments.emit}, {len(lines) - 1} pins")
        passed += 1
    if arguments.check:
        try:
            committed = [" ".join(line.split("\t")) for line in Path(arguments.check).read_text().splitlines()]
        except OSError as error:
            print(f"{NAME}: FAIL cannot read the committed pin order: {error}")
            failed += 1
        else:
            built = [" ".join(line.split("\t")) for line in lines]
            differ = [(index + 1, old, new) for index, (old, new) in enumerate(zip(committed, built)) if old != new]
            for line, old, new in differ[:SHOWN]:
                print(f"{NAME}: line {line}: committed '{old}', layout '{new}'")
            if len(committed) != len(built):
                print(f"{NAME}: the committed file has {len(committed)} lines, the layout gives {len(built)}")
            if differ or len(committed) != len(built):
                print(f"{NAME}: FAIL {arguments.check} differs from the final layout")
                failed += 1
            else:
                print(f"{NAME}: pass {arguments.check} equals the final layout, {len(built) - 1} pins")
                passed += 1
    print(f"{NAME}: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
