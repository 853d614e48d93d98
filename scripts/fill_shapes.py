#!/usr/bin/env python3
"""Fill shapes of a level's GDS"""

import argparse
import sys
import time
from pathlib import Path

import klayout.db as db

# Routing layers that the extraction rules know, and the kit's fill datatype
LAYERS = {
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}
FILL_DATATYPE = 22
ACTIVE_FILL = [(1, FILL_DATATYPE), (5, FILL_DATATYPE)]


def fill_only(cell, fill_layers, memo):
    """A cell is fill when it and every cell below it draw only on fill layers"""
    index = cell.cell_index()
    if index in memo:
        return memo[index]
    layout = cell.layout()
    result = True
    for layer in layout.layer_indexes():
        if layer not in fill_layers and not cell.shapes(layer).is_empty():
            result = False
            break
    if result:
        for child in cell.each_child_cell():
            if not fill_only(layout.cell(child), fill_layers, memo):
                result = False
                break
    memo[index] = result
    return result


def main():
    parser = argparse.ArgumentParser(description="write the metal fill in a GDS's top cell as boxes in database units")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--dbu-per-micron", type=int, default=1000)
    args = parser.parse_args()

    # Read the layout
    start = time.time()
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"fill shapes: FAIL cannot read {args.gds}: {error}")
        return 1
    top = layout.cell(args.top)
    if top is None:
        print(f"fill shapes: FAIL {args.gds} has no cell {args.top}")
        return 1
    print(f"fill shapes: read {args.gds} in {time.time() - start:.0f} s")

    # Find the fill cells placed in the top cell
    # Fill belongs to the top cell alone. A placed cell, macro or partition draws on other layers
    # too, and its own fill, if any, is left to that cell's level.
    fill_layers = set()
    for number in LAYERS.values():
        fill_layers.add(layout.find_layer(number, FILL_DATATYPE))
    for number, datatype in ACTIVE_FILL:
        fill_layers.add(layout.find_layer(number, datatype))
    fill_layers.discard(None)
    memo = {}
    fill_cells = set()
    other_cells = set()
    for instance in top.each_inst():
        if fill_only(instance.cell, fill_layers, memo):
            fill_cells.add(instance.cell.name)
        else:
            other_cells.add(instance.cell.name)
    print(f"fill shapes: {len(fill_cells)} fill cells placed in {args.top}, {len(other_cells)} other masters")

    # Write each layer's boxes, from the top cell's own shapes and its fill cells
    scale = args.dbu_per_micron * layout.dbu
    counts = {}
    odd = 0
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    partial = out.with_name(out.name + ".partial")
    with open(partial, "w") as handle:
        for name, number in LAYERS.items():
            layer = layout.find_layer(number, FILL_DATATYPE)
            counts[name] = 0
            if layer is None:
                continue
            shapes = top.begin_shapes_rec(layer)
            shapes.unselect_all_cells()
            shapes.select_cells([top.cell_index()] + [layout.cell(name).cell_index() for name in fill_cells])
            region = db.Region(shapes)
            for polygon in region.each():
                # Cut an L or notched piece into rectangles
                pieces = [polygon] if polygon.is_box() else polygon.decompose_trapezoids()
                for piece in pieces:
                    if not piece.is_box():
                        odd += 1
                        continue
                    box = piece.bbox()
                    coordinates = [round(value * scale) for value in (box.left, box.bottom, box.right, box.top)]
                    handle.write(f"{name} {' '.join(str(value) for value in coordinates)}\n")
                    counts[name] += 1
    for name, count in counts.items():
        print(f"fill shapes: {name} {count} boxes")
    if odd:
        print(f"fill shapes: FAIL {odd} fill shapes are not rectangles")
        return 1
    if sum(counts.values()) == 0:
        print(f"fill shapes: FAIL no metal fill in the top cell of {args.gds}")
        return 1
    partial.rename(out)
    print(f"fill shapes: wrote {sum(counts.values())} boxes to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
