#!/usr/bin/env python3
"""Supply grid current density"""

# Run inside openroad: openroad -python -exit scripts/check_current_density.py --ir DIR --odb DB --tech-lef LEF

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_tally import Tally  # noqa: E402

import odb

NAME = "current density"
BUCKET_UM = 20.0
VIA_REACH_UM = 2.5
SHOWN = 10
COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
           "Node1 Y location", "Current"]


def read_limits(path):
    # Take each layer's DCCURRENTDENSITY AVERAGE, in mA per um of width or per cut
    limits = {}
    layer = None
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0].strip()
        header = re.match(r"^LAYER\s+(\S+)$", line)
        if header:
            layer = header.group(1)
        elif layer and line == f"END {layer}":
            layer = None
        elif layer and line.startswith("DCCURRENTDENSITY"):
            value = re.match(r"^DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;$", line)
            if not value:
                raise ValueError(f"{layer}: '{line}' is not a single average, which this check does not read")
            limits[layer] = float(value.group(1))
    return limits


class Shapes:
    """Metal boxes and vias of one supply net, bucketed by place"""

    def __init__(self, dbu):
        self.dbu = dbu
        self.boxes = defaultdict(list)
        self.vias = defaultdict(list)

    def key(self, x, y):
        return int(x // BUCKET_UM), int(y // BUCKET_UM)

    def keys(self, x0, y0, x1, y1):
        for i in range(int(x0 // BUCKET_UM), int(x1 // BUCKET_UM) + 1):
            for j in range(int(y0 // BUCKET_UM), int(y1 // BUCKET_UM) + 1):
                yield i, j

    def add_box(self, layer, x0, y0, x1, y1):
        box = tuple(value / self.dbu for value in (x0, y0, x1, y1))
        for key in self.keys(*box):
            self.boxes[layer, key].append(box)

    def add_via(self, lower, upper, cut_layer, cuts, x0, y0, x1, y1):
        box = tuple(value / self.dbu for value in (x0, y0, x1, y1))
        via = (cut_layer, cuts, box)
        for key in self.keys(box[0] - VIA_REACH_UM, box[1] - VIA_REACH_UM, box[2] + VIA_REACH_UM,
                             box[3] + VIA_REACH_UM):
            self.vias[lower, upper, key].append(via)

    def holding(self, layer, x, y):
        return [box for box in self.boxes.get((layer, self.key(x, y)), [])
                if box[0] - 1e-3 <= x <= box[2] + 1e-3 and box[1] - 1e-3 <= y <= box[3] + 1e-3]

    def width(self, layer, x0, y0, x1, y1):
        # Widest box that holds the whole segment, measured across it
        if x0 == x1 or y0 == y1:
            horizontal = y0 == y1 and x0 != x1
            across = [box[3] - box[1] if horizontal else box[2] - box[0]
                      for box in self.holding(layer, x0, y0) if box in self.holding(layer, x1, y1)]
            if across:
                return max(across)

        # A slanted or split segment, as the solver draws from a rail into a cell's pin, gets the
        # narrower end, each end taking the narrow side of its widest box
        ends = []
        for x, y in ((x0, y0), (x1, y1)):
            sides = [min(box[2] - box[0], box[3] - box[1]) for box in self.holding(layer, x, y)]
            if not sides:
                return None
            ends.append(max(sides))
        return min(ends)

    def via(self, lower, upper, x, y):
        # Nearest via between the two layers, within reach of the node
        best = None
        for cut_layer, cuts, box in self.vias.get((lower, upper, self.key(x, y)), []):
            dx = max(box[0] - x, 0.0, x - box[2])
            dy = max(box[1] - y, 0.0, y - box[3])
            distance = (dx * dx + dy * dy) ** 0.5
            if distance <= VIA_REACH_UM and (best is None or distance < best[0]):
                best = (distance, cut_layer, cuts)
        return best


def collect_shapes(block, net, tech):
    dbu = block.getDbUnitsPerMicron()
    shapes = Shapes(dbu)
    routing = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers()
               if layer.getType() == "ROUTING"}

    # Special wires and their vias
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                shapes.add_box(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                continue
            via = box.getTechVia() or box.getBlockVia()
            metals = sorted({part.getTechLayer().getName() for part in via.getBoxes()
                             if part.getTechLayer().getName() in routing}, key=routing.get)
            cut_boxes = [part for part in via.getBoxes() if part.getTechLayer().getType() == "CUT"]
            if len(metals) != 2 or not cut_boxes:
                raise ValueError(f"via {via.getName()} on {net.getName()} does not join two metals through cuts")
            x, y = box.getViaXY()
            for part in via.getBoxes():
                if part.getTechLayer().getName() in routing:
                    shapes.add_box(part.getTechLayer().getName(), x + part.xMin(), y + part.yMin(), x + part.xMax(),
                                   y + part.yMax())
            shapes.add_via(metals[0], metals[1], cut_boxes[0].getTechLayer().getName(), len(cut_boxes),
                           box.xMin(), box.yMin(), box.xMax(), box.yMax())

    # Block pins, and the supply pins of macros and cells on this net
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                shapes.add_box(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for iterm in net.getITerms():
        transform = iterm.getInst().getTransform()
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None or layer.getName() not in routing:
                    continue
                corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
                for corner in corners:
                    transform.apply(corner)
                xs = sorted(corner.x() for corner in corners)
                ys = sorted(corner.y() for corner in corners)
                shapes.add_box(layer.getName(), xs[0], ys[0], xs[1], ys[1])
    return shapes


def main():
    parser = argparse.ArgumentParser(description="compare supply currents with the technology LEF's DC limits")
    parser.add_argument("--ir", required=True, help="signoff's ir folder, with NET.current.csv for each supply net")
    parser.add_argument("--odb", help="the layout that signoff analysed")
    parser.add_argument("--def", dest="def_file", help="a DEF in place of the database")
    parser.add_argument("--lef", action="append", default=[], help="LEF files to read before the DEF")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    arguments = parser.parse_args()

    tally = Tally(NAME)
    verdict = tally.verdict

    # Read the limits and the layout
    try:
        limits = read_limits(arguments.tech_lef)
        if not limits:
            raise ValueError("no DCCURRENTDENSITY in the file")
        print(f"{NAME}: limits from {arguments.tech_lef}: "
              + ", ".join(f"{layer} {value:g}" for layer, value in limits.items()), flush=True)
        db = odb.dbDatabase.create()
        if arguments.odb:
            if not Path(arguments.odb).is_file():
                raise ValueError(f"{arguments.odb} does not exist")
            odb.read_db(db, arguments.odb)
        elif arguments.def_file:
            for lef in [arguments.tech_lef, *arguments.lef]:
                odb.read_lef(db, lef)
            odb.read_def(db.getTech(), arguments.def_file)
        else:
            raise ValueError("give --odb or --def")
        block = db.getChip().getBlock()
        tech = db.getTech()
    except (OSError, ValueError, AttributeError) as error:
        verdict(False, f"cannot read the limits or the layout: {error}")
        return tally.finish()

    # Every supply net needs its currents
    supplies = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
    if not supplies:
        verdict(False, "the layout has no supply net")
    for net in supplies:
        path = Path(arguments.ir) / f"{net.getName()}.current.csv"
        if not path.is_file():
            verdict(False, f"{net.getName()}: {path} is missing")
            continue

        # Find each segment's width or cuts in the layout
        try:
            shapes = collect_shapes(block, net, tech)
        except ValueError as error:
            verdict(False, f"{net.getName()}: {error}")
            continue
        worst = {}
        over = []
        unread = []
        count = 0
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if header != COLUMNS:
                verdict(False, f"{net.getName()}: unexpected columns in {path}: {header}")
                continue
            for line, row in enumerate(rows, start=2):
                try:
                    layer0, x0, y0, layer1, x1, y1, amperes = row
                    x0, y0, x1, y1 = map(float, (x0, y0, x1, y1))
                    milliamperes = abs(float(amperes)) * 1000.0
                except ValueError:
                    unread.append(f"line {line}: {','.join(row)}")
                    continue
                count += 1
                if layer0 == layer1:
                    layer = layer0
                    width = shapes.width(layer, x0, y0, x1, y1)
                    if width is None or layer not in limits:
                        unread.append(f"line {line}: no {layer} shape with a limit holds the segment")
                        continue
                    density = milliamperes / width
                    unit = "mA/um"
                    where = f"{width:.2f} um wide at ({x0:.2f}, {y0:.2f})-({x1:.2f}, {y1:.2f})"
                else:
                    found = shapes.via(layer0, layer1, x1, y1) or shapes.via(layer0, layer1, x0, y0)
                    if found is None or found[1] not in limits:
                        unread.append(f"line {line}: no {layer0}-{layer1} via with a limit at ({x1:.2f}, {y1:.2f})")
                        continue
                    _, layer, cuts = found
                    density = milliamperes / cuts
                    unit = "mA/cut"
                    where = f"{cuts} cuts at ({x1:.2f}, {y1:.2f})"
                ratio = density / limits[layer]
                if layer not in worst or ratio > worst[layer][0]:
                    worst[layer] = (ratio, density, unit, where)
                if ratio > 1.0:
                    over.append((ratio, layer, density, unit, where))

        # Report the worst of each layer, then the verdicts
        print(f"{NAME}: {net.getName()}: {count} segments from {path}", flush=True)
        for layer, (ratio, density, unit, where) in sorted(worst.items()):
            print(f"{NAME}: {net.getName()} {layer} worst {density:.4f} {unit} of {limits[layer]:g}"
                  f" ({100 * ratio:.1f}%), {where}", flush=True)
        for text in unread[:SHOWN]:
            print(f"{NAME}: {net.getName()} unread {text}")
        verdict(count > 0 and not unread,
                f"{net.getName()}: every segment read and matched to the layout"
                + (f" ({len(unread)} not)" if unread else ""))
        for ratio, layer, density, unit, where in sorted(over, reverse=True)[:SHOWN]:
            print(f"{NAME}: {net.getName()} {layer} over, {density:.4f} {unit} against {limits[layer]:g}, {where}")
        verdict(not over and count > 0,
                f"{net.getName()}: no wire or via over its layer's limit"
                + (f" ({len(over)} over)" if over else ""))

    return tally.finish()


if __name__ == "__main__":
    sys.exit(main())
