#!/usr/bin/env python3
"""The kit's DRC decks at the seams between the top and its hardened blocks"""

# Run with the Python that has the klayout module:
#   $PYTHON_EXE scripts/check_seam_drc.py LAYOUT --block link_partition --count 4 --out DIR
#
# The top's signoff DRC takes each partition as a macro with its own signoff run, and each level's
# fill is drawn without the other level's shapes. A partition's fill lies 0.42 um or more inside
# its outline and the top's fill 0.42 um or more outside it, so the two levels' shapes meet only
# where one level's metal crosses the outline, within a few um of it. This check cuts a window
# around every edge of every block instance out of the filled top layout, with the blocks' own
# shapes and fill in it, runs the kit's main deck (ihp-sg13g2.drc) and its extra rules
# (sg13g2_maximal.drc) on the windows, and fails on any marker that touches the band of
# BAND um on either side of an outline. A marker farther out lies where only one level draws and
# comes from the window's cut edge or from that level alone, which the level's own signoff run
# judges; those are counted by rule and printed, not failed on.

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as kdb
import klayout.rdb as krdb

NAME = "seam drc"
SHOWN = 20
BOUNDARY = (189, 4)
DECKS = {"main": "ihp-sg13g2.drc", "maximal": "rule_decks/sg13g2_maximal.drc"}


def fail(message):
    print(f"{NAME}: FAIL {message}")
    print(f"{NAME}: 0 passed, 1 failed")
    return 1


def outline_of(layout, cell):
    """The cell's outline: its boundary shapes if it has them, else its extent"""
    index = layout.find_layer(*BOUNDARY)
    if index is not None and not cell.shapes(index).is_empty():
        return kdb.Region(cell.shapes(index)).bbox()
    return cell.bbox()


def placements(database, cell_id, seen=()):
    """Every transformation from a report cell's coordinates into the top's

    In deep mode a deck reports each marker in the cell where it arises, in that cell's own
    coordinates, and the report lists where each cell is placed in its parents.
    """
    if cell_id in seen:
        raise RuntimeError("the report's cell references form a loop")
    references = list(database.cell_by_id(cell_id).each_reference())
    if not references:
        return [kdb.DCplxTrans()]
    return [above * reference.trans for reference in references
            for above in placements(database, reference.parent_cell_id, seen + (cell_id,))]


def marker_boxes(item):
    """The extent of each value of a marker in um, in its cell's coordinates, or None for a value
    that is no shape"""
    boxes = []
    for value in item.each_value():
        if value.is_polygon():
            boxes.append(value.polygon().bbox())
        elif value.is_edge_pair():
            boxes.append(value.edge_pair().bbox())
        elif value.is_box():
            boxes.append(value.box())
        elif value.is_edge():
            boxes.append(value.edge().bbox())
        elif value.is_path():
            boxes.append(value.path().bbox())
        elif value.is_text() or value.is_string() or value.is_float():
            continue
        else:
            return None
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="the top's filled GDS, or GDS2 text")
    parser.add_argument("--block", required=True, help="cell name of the hardened block")
    parser.add_argument("--count", type=int, required=True, help="instances of the block that the top holds")
    parser.add_argument("--band", type=float, default=5.0, help="um on each side of an outline that count")
    parser.add_argument("--margin", type=float, default=15.0, help="um of window beyond the band")
    parser.add_argument("--threads", type=int, default=4, help="KLayout threads of each deck")
    parser.add_argument("--timeout", type=float, default=7200.0, help="seconds for each deck")
    parser.add_argument("--decks", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                       "ihp-sg13g2/libs.tech/klayout/tech/drc"),
                        help="the kit's KLayout DRC folder")
    parser.add_argument("--out", required=True, help="folder for the windows, the reports and the logs")
    arguments = parser.parse_args()
    started = time.time()

    # Read the layout and find the block's instances in its top cell
    try:
        layout = kdb.Layout()
        layout.read(arguments.layout)
        tops = layout.top_cells()
        if len(tops) != 1:
            raise RuntimeError(f"{len(tops)} top cells")
        top = tops[0]
        for deck in DECKS.values():
            if not os.path.isfile(os.path.join(arguments.decks, deck)):
                raise RuntimeError(f"no deck {deck} in {arguments.decks}")
    except (RuntimeError, OSError) as error:
        return fail(f"cannot read {arguments.layout}: {error}")
    dbu = layout.dbu
    instances = [instance for instance in top.each_inst() if instance.cell.name == arguments.block]
    print(f"{NAME}: {arguments.layout}, cell {top.name}, {len(instances)} instances of {arguments.block}")
    if len(instances) != arguments.count:
        return fail(f"{len(instances)} instances of {arguments.block} in {top.name}, not {arguments.count}")

    # Windows around each edge of each outline, and the band that counts
    band_dbu = int(round(arguments.band / dbu))
    reach = int(round((arguments.band + arguments.margin) / dbu))
    band = kdb.Region()
    windows = []
    for instance in instances:
        outline = outline_of(layout, instance.cell).transformed(instance.cplx_trans)
        band += kdb.Region(outline.enlarged(band_dbu, band_dbu)) - kdb.Region(outline.enlarged(-band_dbu, -band_dbu))
        left, bottom, right, top_edge = outline.left, outline.bottom, outline.right, outline.top
        windows += [kdb.Box(left - reach, top_edge - reach, right + reach, top_edge + reach),
                    kdb.Box(left - reach, bottom - reach, right + reach, bottom + reach),
                    kdb.Box(left - reach, bottom - reach, left + reach, top_edge + reach),
                    kdb.Box(right - reach, bottom - reach, right + reach, top_edge + reach)]
    band.merge()
    area = kdb.Region(windows)
    area.merge()
    print(f"{NAME}: {len(windows)} windows, {area.area() * dbu * dbu / 1e6:.3f} mm2, band {arguments.band} um "
          f"each side of the outlines ({band.area() * dbu * dbu / 1e6:.3f} mm2)")

    # Cut the windows out, each keeping its place, under one new top cell
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    clips = layout.multi_clip(top.cell_index(), windows)
    seam = layout.create_cell("seam_windows")
    for clip in clips:
        seam.insert(kdb.CellInstArray(clip, kdb.Trans()))
    options = kdb.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    options.select_cell(seam.cell_index())
    windows_path = out / "seam_windows.gds"
    layout.write(str(windows_path), options)
    print(f"{NAME}: wrote {windows_path} ({time.time() - started:.0f} s)")

    # Run both decks side by side
    runs = {}
    for name, deck in DECKS.items():
        report = out / f"{name}.lyrdb"
        log = out / f"{name}.log"
        for stale in (report, log):
            if stale.exists():
                stale.unlink()
        command = ["klayout", "-b", "-r", os.path.join(arguments.decks, deck), "-rd", f"input={windows_path}",
                   "-rd", "topcell=seam_windows", "-rd", f"report={report}", "-rd", f"log={log}",
                   "-rd", "run_mode=deep", "-rd", f"threads={arguments.threads}"]
        runs[name] = (subprocess.Popen(command, stdout=open(out / f"{name}.out", "w"), stderr=subprocess.STDOUT),
                      report, time.time())
    failures = []
    reports = {}
    for name, (process, report, deck_started) in runs.items():
        try:
            status = process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            failures.append(f"the {name} deck did not finish in {arguments.timeout:.0f} s")
            continue
        print(f"{NAME}: {DECKS[name]} ended with status {status} in {time.time() - deck_started:.0f} s")
        if status != 0 or not report.is_file():
            failures.append(f"the {name} deck ended with status {status}"
                            + ("" if report.is_file() else ", no report") + f" (see {out / (name + '.out')})")
            continue
        reports[name] = report
    if failures:
        return fail("; ".join(failures))

    # Read the markers, and keep those that touch the band
    inside = {}
    outside = {}
    shown = []
    rules = 0
    for name, report in reports.items():
        database = krdb.ReportDatabase("")
        try:
            database.load(str(report))
        except RuntimeError as error:
            return fail(f"cannot read {report}: {error}")
        categories = list(database.each_category())
        while categories:
            category = categories.pop()
            categories += list(category.each_sub_category())
            rules += 1
            for item in database.each_item_per_category(category.rdb_id()):
                local = marker_boxes(item)
                if local is None or not local:
                    return fail(f"{report}: a marker of {category.name()} holds no shape that can be read")
                try:
                    transforms = placements(database, item.cell_id())
                except RuntimeError as error:
                    return fail(f"{report}: {error}")
                # Each placement of the marker's cell is a marker of its own in the top
                for trans in transforms:
                    boxes = [trans * box for box in local]
                    touches = any(not (kdb.Region(box.to_itype(dbu).enlarged(1, 1)) & band).is_empty()
                                  for box in boxes)
                    counts = inside if touches else outside
                    counts[category.name()] = counts.get(category.name(), 0) + 1
                    if touches and len(shown) < SHOWN:
                        extent = boxes[0]
                        for box in boxes[1:]:
                            extent += box
                        shown.append(f"{category.name()} at ({extent.center().x:.3f}, {extent.center().y:.3f}) um: "
                                     f"{category.description}")
    if rules == 0:
        return fail("the reports list no rule")
    print(f"{NAME}: {rules} rules checked in {', '.join(DECKS.values())}")
    for rule, count in sorted(outside.items()):
        print(f"{NAME}: outside the band, not counted: {rule} {count}")
    for line in shown:
        print(f"{NAME}: {line}")
    if inside:
        listed = ", ".join(f"{rule} {count}" for rule, count in sorted(inside.items()))
        print(f"{NAME}: FAIL markers within {arguments.band} um of a {arguments.block} outline: {listed}")
        print(f"{NAME}: 0 passed, 1 failed ({time.time() - started:.0f} s)")
        return 1
    print(f"{NAME}: pass no marker within {arguments.band} um of the {len(instances)} {arguments.block} outlines")
    print(f"{NAME}: 1 passed, 0 failed ({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
