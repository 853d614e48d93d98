#!/usr/bin/env python3
"""Partition floorplan and scan check"""

# Run inside openroad: openroad -python -exit scripts/check_floorplan.py --settings CONFIG --odb DB

import argparse
import fnmatch
import re
import sys

import odb

# Floorplan and scan targets of the partition
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
# Names that the resizer gives the buffers it adds during placement and repair
REPAIR_NAMES = re.compile(r"^(place|fanout|wire|rebuffer|split|clone|max_length|max_cap|input|output)\d+$")
BANK_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
BANK_ORIENTATIONS = ["MX", "R0"]
LOOKUP_CHANNEL = (80.0, 100.0)
PLAIN_CHANNEL_MAX = 30.0
KEEP_OUT_MIN = 10.0
NORTH_PINS = ["clk_router", "rst_router_n", "test_mode", "scan_en", "scan_in*", "scan_out*",
              "partition_index*", "port_enable*", "bus_*", "credit_*", "cfg_*"]
SOUTH_PINS = ["link_*"]
PIN_LAYERS = {"Metal4", "Metal5"}
SIGNAL_LAYERS = ("Metal2", "Metal5")
SUPPLY_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
SUPPLY_PIN_LAYER = "TopMetal1"


class Check:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail=""):
        verdict = "pass" if passed else "FAIL"
        print(f"floorplan check: {verdict} {name}" + (f" ({detail})" if detail else ""), flush=True)
        if not passed:
            self.failures += 1


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path, encoding="utf-8") as handle:
            text = handle.read().replace("\\\n", " ")
        for line in text.splitlines():
            match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = " ".join(match.group(2).split())
    for name, value in settings.items():
        settings[name] = re.sub(r"\$\((\w+)\)", lambda ref: settings.get(ref.group(1), ref.group(0)), value)
    return settings


def microns(value, block):
    return value / block.getDbUnitsPerMicron()


def check_settings(check, settings):
    print("floorplan check: flow settings", flush=True)
    check.item("starting utilization setting", float(settings.get("PARTITION_UTILIZATION", "0")) == UTILIZATION,
               f"{settings.get('PARTITION_UTILIZATION')} against {UTILIZATION}")
    check.item("bank orientation setting", settings.get("BANK_ORIENTATIONS", "").split() == BANK_ORIENTATIONS,
               f"{settings.get('BANK_ORIENTATIONS')} against {' '.join(BANK_ORIENTATIONS)}")
    check.item("bank master setting", settings.get("BANK_MASTER") == BANK_MASTER, settings.get("BANK_MASTER", ""))
    channel = float(settings.get("LOOKUP_CHANNEL", "0"))
    check.item("lookup channel setting", LOOKUP_CHANNEL[0] <= channel <= LOOKUP_CHANNEL[1], f"{channel} um")
    halo = float(settings.get("MACRO_HALO", "0"))
    check.item("keep-out setting", halo >= KEEP_OUT_MIN, f"{halo} um")
    north = settings.get("NORTH_PINS", "").split()
    south = settings.get("SOUTH_PINS", "").split()
    check.item("north pin setting", sorted(north) == sorted(NORTH_PINS), " ".join(north))
    check.item("south pin setting", sorted(south) == sorted(SOUTH_PINS), " ".join(south))
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    check.item("signal layer setting", layers == SIGNAL_LAYERS, f"{layers[0]} to {layers[1]}")
    pin_layers = {settings.get("IO_PLACER_V"), settings.get("IO_PLACER_H")}
    check.item("pin layer setting", pin_layers <= PIN_LAYERS, " ".join(sorted(str(layer) for layer in pin_layers)))


def check_database(check, block):
    print(f"floorplan check: database of {block.getName()}", flush=True)
    core = block.getCoreArea()
    die = block.getDieArea()
    core_area = microns(core.dx(), block) * microns(core.dy(), block)

    # Starting utilization, macros included and repair buffers left out
    used = 0.0
    added = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith("sg13g2_fill"):
            continue
        area = microns(master.getWidth(), block) * microns(master.getHeight(), block)
        if REPAIR_NAMES.match(inst.getName()):
            added += area
        else:
            used += area
    utilization = used / core_area
    check.item("starting utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
               f"{100 * utilization:.1f}% against {100 * UTILIZATION:.0f}% +/- {100 * UTILIZATION_TOLERANCE:.0f} point, "
               f"{100 * (used + added) / core_area:.1f}% with repair buffers")

    # Banks, their orientation and the edge that holds their pins
    banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == BANK_MASTER),
                   key=lambda inst: inst.getName())
    check.item("bank count", len(banks) == len(BANK_ORIENTATIONS), f"{len(banks)} found")
    if len(banks) != len(BANK_ORIENTATIONS):
        return
    for index, (bank, orientation) in enumerate(zip(banks, BANK_ORIENTATIONS)):
        check.item(f"bank {index} orientation", bank.getOrient() == orientation,
                   f"{bank.getName()} {bank.getOrient()} against {orientation}")
    lower, upper = sorted(banks, key=lambda inst: inst.getBBox().yMin())
    check.item("bank 0 below bank 1", lower is banks[0])

    def pin_edge(bank):
        box = bank.getBBox()
        ys = [term.getBBox().yMin() for term in bank.getITerms()
              if term.getMTerm().getSigType() == "SIGNAL" and term.getBBox().dy() > 0]
        middle = (box.yMin() + box.yMax()) / 2
        above = sum(1 for y in ys if y > middle)
        return "top" if above > len(ys) / 2 else "bottom"

    check.item("lower bank pins face the channel", pin_edge(lower) == "top", pin_edge(lower))
    check.item("upper bank pins face the channel", pin_edge(upper) == "bottom", pin_edge(upper))

    # Stack at the south-west corner, lookup channel between the banks
    lower_box, upper_box = lower.getBBox(), upper.getBBox()
    west_gap = microns(lower_box.xMin() - core.xMin(), block)
    south_gap = microns(lower_box.yMin() - core.yMin(), block)
    check.item("stack at the south-west corner", west_gap <= PLAIN_CHANNEL_MAX and south_gap <= PLAIN_CHANNEL_MAX,
               f"{west_gap:.2f} um west, {south_gap:.2f} um south")
    check.item("plain channels", all(gap == 0 or gap <= PLAIN_CHANNEL_MAX for gap in (west_gap, south_gap)),
               f"at most {PLAIN_CHANNEL_MAX:.0f} um")
    channel = microns(upper_box.yMin() - lower_box.yMax(), block)
    check.item("lookup channel width", LOOKUP_CHANNEL[0] <= channel <= LOOKUP_CHANNEL[1], f"{channel:.2f} um")
    check.item("lookup channel opens east", lower_box.xMax() == upper_box.xMax() and not any(
        inst.getMaster().isBlock() and inst.getBBox().xMin() >= lower_box.xMax() for inst in block.getInsts()))

    # Keep-outs: no row within the keep-out of a bank, and once the cells are legal, no cell
    keep_out = int(KEEP_OUT_MIN * block.getDbUnitsPerMicron())
    row_height = block.getRows()[0].getSite().getHeight()
    legal = all((inst.getBBox().yMin() - core.yMin()) % row_height == 0 for inst in block.getInsts()
                if not inst.getMaster().isBlock() and inst.isPlaced())

    def inside(box, area):
        return (box.xMin() < area[2] and box.xMax() > area[0] and box.yMin() < area[3] and box.yMax() > area[1])

    for index, bank in enumerate(banks):
        box = bank.getBBox()
        area = (box.xMin() - keep_out, box.yMin() - keep_out, box.xMax() + keep_out, box.yMax() + keep_out)
        rows = [row.getName() for row in block.getRows() if inside(row.getBBox(), area)]
        cells = [inst.getName() for inst in block.getInsts()
                 if legal and not inst.getMaster().isBlock() and inst.isPlaced() and inside(inst.getBBox(), area)]
        check.item(f"bank {index} keep-out of {KEEP_OUT_MIN:.0f} um", not rows and not cells,
                   f"{len(rows)} rows, " + (f"{len(cells)} cells inside" if legal else "cells not legalized yet"))

    # Pin sides and layers
    sides = {"north": [], "south": [], "east": [], "west": []}
    wrong_layer = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            box = pin.getBBox()
            if box.yMax() >= die.yMax():
                sides["north"].append(term.getName())
            elif box.yMin() <= die.yMin():
                sides["south"].append(term.getName())
            elif box.xMax() >= die.xMax():
                sides["east"].append(term.getName())
            else:
                sides["west"].append(term.getName())
            layers = {shape.getTechLayer().getName() for shape in pin.getBoxes()}
            if not layers <= PIN_LAYERS:
                wrong_layer.append(term.getName())
    for side, patterns in (("north", NORTH_PINS), ("south", SOUTH_PINS)):
        wrong = [name for name in sides[side] if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        missing = [term.getName() for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")
                   and any(fnmatch.fnmatchcase(term.getName(), pattern) for pattern in patterns)
                   and term.getName() not in sides[side]]
        check.item(f"{side} pins", not wrong and not missing,
                   f"{len(sides[side])} pins, {len(wrong)} not for this side, {len(missing)} elsewhere")
    check.item("no east or west pins", not sides["east"] and not sides["west"],
               f"{len(sides['east'])} east, {len(sides['west'])} west")
    check.item("signal pin layers", not wrong_layer, f"{len(wrong_layer)} off {' '.join(sorted(PIN_LAYERS))}")

    # Routing and supply layers
    tech_layers = [layer.getName() for layer in block.getDataBase().getTech().getLayers()
                   if layer.getType() == "ROUTING"]
    allowed = tech_layers[:tech_layers.index(SIGNAL_LAYERS[1]) + 1]
    signal_layers = set()
    paths = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        opcode = decoder.next()
        while opcode != odb.dbWireDecoder.END_DECODE:
            if opcode in paths:
                signal_layers.add(decoder.getLayer().getName())
            elif opcode == odb.dbWireDecoder.TECH_VIA:
                via = decoder.getTechVia()
                signal_layers.update({via.getBottomLayer().getName(), via.getTopLayer().getName()})
            opcode = decoder.next()
    check.item("signal wires on Metal1 to Metal5", signal_layers <= set(allowed),
               " ".join(sorted(signal_layers)) or "no signal wires yet")
    supply_layers = set()
    supply_pins = set()
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            check.item(f"supply net {name}", False, "missing")
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia():
                    supply_layers.add(wire.getTechLayer().getName())
        for term in net.getBTerms():
            for pin in term.getBPins():
                supply_pins.update(shape.getTechLayer().getName() for shape in pin.getBoxes())
    check.item("grid layers", supply_layers == SUPPLY_LAYERS, " ".join(sorted(supply_layers)))
    check.item("supply pins on TopMetal1", supply_pins == {SUPPLY_PIN_LAYER}, " ".join(sorted(supply_pins)))

    # Scan flops in place of every flop
    scan = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf"))
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_df")]
    check.item("every flop a scan flop", scan > 0 and not plain, f"{scan} scan flops, {len(plain)} plain")


def main():
    parser = argparse.ArgumentParser(description="hold the partition and its settings to the floorplan targets")
    parser.add_argument("--settings", nargs="+", required=True, help="flow settings, later files override")
    parser.add_argument("--odb", required=True, help="partition database after scan replacement")
    arguments = parser.parse_args()

    check = Check()
    check_settings(check, read_settings(arguments.settings))
    db = odb.read_db(odb.dbDatabase.create(), arguments.odb)
    if db is None or db.getChip() is None:
        check.item("database", False, f"cannot read {arguments.odb}")
    else:
        check_database(check, db.getChip().getBlock())

    print(f"floorplan check: {'FAIL' if check.failures else 'pass'}, {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
