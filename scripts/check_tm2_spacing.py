#!/usr/bin/env python3
"""TopMetal2 wide line spacing"""

# Run with the Python that has the klayout module: $PYTHON_EXE scripts/check_tm2_spacing.py LAYOUT

import argparse
import sys

import klayout.db as kdb

NAME = "tm2 spacing"
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
SHOWN = 10


def main():
    parser = argparse.ArgumentParser(description="TM2.bR: wide TopMetal2 lines that run side by side keep 5 um apart")
    parser.add_argument("layout", help="GDS, OASIS or GDS2 text of the block")
    parser.add_argument("--layer", default="134/0", help="TopMetal2 drawing layer and datatype")
    parser.add_argument("--expect-shapes", action="store_true", help="fail when the layout has no TopMetal2")
    arguments = parser.parse_args()

    passed = 0
    failed = 0

    # Read the layout and gather TopMetal2 through the hierarchy
    try:
        layer_number, datatype = (int(part) for part in arguments.layer.split("/"))
        layout = kdb.Layout()
        layout.read(arguments.layout)
        top = layout.top_cell()
        if top is None:
            raise RuntimeError("no single top cell")
    except (RuntimeError, ValueError) as error:
        print(f"{NAME}: FAIL cannot read {arguments.layout}: {error}")
        print(f"{NAME}: 0 passed, 1 failed")
        return 1
    index = layout.find_layer(layer_number, datatype)
    metal = kdb.Region() if index is None else kdb.Region(top.begin_shapes_rec(index))
    metal.merge()
    to_dbu = 1.0 / layout.dbu
    print(f"{NAME}: {arguments.layout}, cell {top.name}, {metal.count()} merged TopMetal2 polygons")
    if metal.is_empty():
        ok = not arguments.expect_shapes
        print(f"{NAME}: {'pass' if ok else 'FAIL'} layer {arguments.layer} holds no shape")
        print(f"{NAME}: {int(ok)} passed, {int(not ok)} failed")
        return 0 if ok else 1

    # Keep the parts wider than 5 um, by shrinking and regrowing by half that width
    half = int(round(WIDE_UM / 2 * to_dbu))
    wide = metal.sized(-half).sized(half)
    print(f"{NAME}: {wide.count()} parts wider than {WIDE_UM} um")

    # Measure from every wide part to any TopMetal2 edge facing it, over a projected run above 50 um
    # Shielding is off, because each wide part also lies in the metal that it is measured against and
    # its own coincident edges would hide the line it faces. A pair found from both sides counts once.
    found = metal.separation_check(wide, int(round(SPACE_UM * to_dbu)), False, kdb.Region.Projection, None,
                                   int(round(RUN_UM * to_dbu)) + 1, None, False)
    places = {}
    for pair in found.each():
        places.setdefault(pair.bbox().to_s(), pair)
    errors = list(places.values())
    for pair in errors[:SHOWN]:
        box = pair.bbox()
        run = max(pair.first.length(), pair.second.length()) * layout.dbu
        print(f"{NAME}: {pair.distance() * layout.dbu:.3f} um apart over a run of about {run:.1f} um at "
              f"({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f})-"
              f"({box.right * layout.dbu:.2f}, {box.top * layout.dbu:.2f})")
    if not errors:
        print(f"{NAME}: pass no wide line closer than {SPACE_UM} um to another over more than {RUN_UM} um")
        passed += 1
    else:
        print(f"{NAME}: FAIL a line wider than {WIDE_UM} um is closer than {SPACE_UM} um to another over more "
              f"than {RUN_UM} um, at {len(errors)} places")
        failed += 1

    print(f"{NAME}: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
