# Antenna areas of abstract pins

import re
import sys

import odb

database_path, lef_path, *block_lefs = sys.argv[1:]
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
print(f"views: antenna areas of {block.getName()} from {database_path}")


# Read a LEF's pin areas, each pin's largest value over its layers
def lef_areas(path):
    areas = {}
    macro = pin = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["PIN"] and macro:
            pin = words[1]
            areas[(macro, pin)] = {}
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
            pin = None
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == macro:
            macro = None
        elif pin and words[:1] in (["ANTENNAGATEAREA"], ["ANTENNADIFFAREA"]):
            if words[-1] != ";" or len(words) not in (3, 5):
                raise SystemExit(f"views: {path} line {number} not read: {line.strip()}")
            kind = "gate" if words[0] == "ANTENNAGATEAREA" else "diff"
            areas[(macro, pin)][kind] = max(areas[(macro, pin)].get(kind, 0.0), float(words[1]))
    return areas


# Take each hardened block's pin areas from its abstract
# A partition pin counts the cells that its net reaches inside, as its abstract states them.
areas = {}
abstracts = set()
for path in block_lefs:
    for (name, pin), values in lef_areas(path).items():
        master = database.findMaster(name)
        if not master:
            continue
        mterm = master.findMTerm(pin)
        if not mterm:
            raise SystemExit(f"views: {path} gives {name} a pin {pin} that the database lacks")
        if set(values) != {"gate", "diff"} and mterm.getSigType() not in ("POWER", "GROUND"):
            raise SystemExit(f"views: {path} gives {name} pin {pin} no gate or diffusion area")
        areas[(name, pin)] = (values.get("gate", 0.0), values.get("diff", 0.0))
        abstracts.add(name)
    print(f"views: block pin areas from {path}")


# Take every other master's areas from the database, as its LEF gave them
# A master whose signal pins hold no area at all is a block read without its antenna data, and
# counting it as zero would hide the gates behind it.
def add_master(master):
    for mterm in master.getMTerms():
        gate = 0.0
        if mterm.hasDefaultAntennaModel():
            gate = max([area for area, _ in mterm.getDefaultAntennaModel().getGateArea()], default=0.0)
        diff = max([area for area, _ in mterm.getDiffArea()], default=0.0)
        areas[(master.getName(), mterm.getName())] = (gate, diff)
    if not any(gate or diff for (name, _), (gate, diff) in areas.items() if name == master.getName()):
        raise SystemExit(f"views: the database holds no antenna area on any pin of {master.getName()}")


# Sum the areas on each signal pin's net
pins = {}
through_blocks = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    gate = diff = 0.0
    net = bterm.getNet()
    for iterm in net.getITerms() if net else []:
        master = iterm.getInst().getMaster()
        key = (master.getName(), iterm.getMTerm().getName())
        if key not in areas:
            add_master(master)
        through_blocks += master.getName() in abstracts
        gate += areas[key][0]
        diff += areas[key][1]
    layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    pins[bterm.getName()] = (gate, diff, f" LAYER {layers.pop()}" if len(layers) == 1 else "")


# Write the areas into each signal pin ahead of its first port
def number(value):
    return f"{value:.5f}".rstrip("0").rstrip(".")


def add_areas(found):
    gate, diff, layer = pins[found.group(1)]
    head = found.group(0)[:-len("    PORT\n")]
    return f"{head}    ANTENNADIFFAREA {number(diff)}{layer} ;\n    ANTENNAGATEAREA {number(gate)}{layer} ;\n    PORT\n"


text = open(lef_path).read()
pattern = r"^  PIN (\S+)\n(?:    (?!PORT\n)[^\n]*\n)*?    PORT\n"
missing = [name for name in pins if name not in re.findall(pattern, text, re.M)]
if missing:
    raise SystemExit(f"views: {lef_path} has no PIN with a PORT for {' '.join(missing[:8])}")
text = re.sub(pattern, lambda found: add_areas(found) if found.group(1) in pins else found.group(0), text,
              flags=re.M)
with open(lef_path, "w") as handle:
    handle.write(text)
largest = max(pins, key=lambda name: pins[name][0])
print(f"views: antenna areas on {len(pins)} signal pins of {lef_path}, {through_blocks} block pins counted, "
      f"largest gate area {number(pins[largest][0])} um2 on {largest}")
