#!/usr/bin/env python3
"""Hand-off package against the signed-off layout"""

import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
import tomllib
from decimal import Decimal, InvalidOperation
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pin_order

ROOT = Path(__file__).resolve().parent.parent
NAME = "handoff"
SHOWN = 8
IDENTIFIER = re.compile(r"[A-Za-z_][\w$]*")
ANTENNA_AREAS = {"ANTENNAGATEAREA": "gate", "ANTENNADIFFAREA": "diff"}
# The abstract states areas to 5 decimals, as the kit's cell LEFs do
ANTENNA_TOLERANCE = Decimal("0.000005")
# Commands of SDC 2.1, and the object queries and Tcl list that write_sdc puts inside them
SDC_COMMANDS = {
    "sdc_version", "set_units", "set_hierarchy_separator", "current_design", "current_instance",
    "create_clock", "create_generated_clock", "group_path", "set_clock_gating_check", "set_clock_groups",
    "set_clock_latency", "set_clock_sense", "set_sense", "set_clock_transition", "set_clock_uncertainty",
    "set_data_check", "set_disable_timing", "set_false_path", "set_ideal_latency", "set_ideal_network",
    "set_ideal_transition", "set_input_delay", "set_max_delay", "set_max_time_borrow", "set_min_delay",
    "set_min_pulse_width", "set_multicycle_path", "set_output_delay", "set_propagated_clock",
    "set_case_analysis", "set_drive", "set_driving_cell", "set_fanout_load", "set_input_transition", "set_load",
    "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_area", "set_max_capacitance", "set_max_fanout",
    "set_max_transition", "set_min_capacitance", "set_operating_conditions", "set_port_fanout_number",
    "set_resistance", "set_timing_derate", "set_voltage", "set_wire_load_min_block_size", "set_wire_load_mode",
    "set_wire_load_model", "set_wire_load_selection_group",
}
SDC_QUERIES = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "current_design", "current_instance",
    "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports", "list",
}


class Fault(Exception):
    pass


hashes = {}
parsed = {}


def sha256(path):
    path = Path(path)
    if path not in hashes:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        hashes[path] = digest.hexdigest()
    return hashes[path]


def once(reader, path, *arguments):
    # Parse each file once, and keep its error for every check that needs it
    key = (reader.__name__, str(path)) + arguments
    if key not in parsed:
        try:
            if not Path(path).is_file():
                raise ValueError("no such file")
            parsed[key] = (reader(path, *arguments), None)
        except (OSError, ValueError, KeyError, IndexError, UnicodeDecodeError) as error:
            parsed[key] = (None, f"cannot read {path}: {error}")
    value, reason = parsed[key]
    if reason:
        raise Fault(reason)
    return value


def read_antenna_area(words, where):
    # ANTENNAGATEAREA or ANTENNADIFFAREA, a value and an optional LAYER
    if len(words) not in (2, 4) or len(words) == 4 and words[2] != "LAYER":
        raise ValueError(f"{where} not read: {' '.join(words)}")
    try:
        value = Decimal(words[1])
    except InvalidOperation:
        raise ValueError(f"{where}: {words[1]} is no number") from None
    return ANTENNA_AREAS[words[0]], value, words[3] if len(words) == 4 else None


def shape_text(layer, box):
    return f"{layer} ({' '.join(f'{float(value):g}' for value in box)})"


# Abstract

def read_lef(path, top):
    size = None
    origin = (Fraction(0), Fraction(0))
    pins = {}
    stack = []
    pin = None
    layer = None
    skip_until = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        if skip_until:
            if line == skip_until:
                skip_until = None
            continue
        words = line.rstrip(";").split()
        where = stack[-1] if stack else "library"
        keyword = words[0]
        if where == "library" and keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            continue
        if where == "library" and keyword == "UNITS":
            stack.append("units")
        elif where == "units" and line == "END UNITS":
            stack.pop()
        elif where == "units" and len(words) == 3:
            continue
        elif where == "library" and keyword == "MACRO" and len(words) == 2:
            if words[1] == top:
                stack.append("macro")
            else:
                skip_until = f"END {words[1]}"
        elif where == "library" and line == "END LIBRARY":
            break
        elif where == "macro" and keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE", "SOURCE", "EEQ"):
            continue
        elif where == "macro" and keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            size = (Fraction(words[1]), Fraction(words[3]))
        elif where == "macro" and keyword == "ORIGIN" and len(words) == 3:
            origin = (Fraction(words[1]), Fraction(words[2]))
        elif where == "macro" and keyword == "PIN" and len(words) == 2:
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": set(), "antenna": []}
            pins[words[1]] = pin
            stack.append("pin")
        elif where == "macro" and line == "OBS":
            skip_until = "END"
        elif where == "macro" and line == f"END {top}":
            stack.pop()
        elif where == "pin" and keyword == "DIRECTION" and len(words) >= 2:
            pin["direction"] = words[1]
        elif where == "pin" and keyword == "USE" and len(words) == 2:
            pin["use"] = words[1]
        elif where == "pin" and keyword in ANTENNA_AREAS:
            pin["antenna"].append(read_antenna_area(words, f"line {number}"))
        elif where == "pin" and (keyword == "SHAPE" or keyword.startswith("ANTENNA")):
            continue
        elif where == "pin" and line == "PORT":
            layer = None
            stack.append("port")
        elif where == "pin" and line == f"END {pin['name']}":
            stack.pop()
        elif where == "port" and keyword == "LAYER" and len(words) == 2:
            layer = words[1]
        elif where == "port" and keyword == "RECT" and len(words) == 5 and layer:
            x0, y0, x1, y1 = map(Fraction, words[1:])
            pin["shapes"].add((layer, (min(x0, x1) + origin[0], min(y0, y1) + origin[1],
                                       max(x0, x1) + origin[0], max(y0, y1) + origin[1])))
        elif where == "port" and keyword == "CLASS":
            continue
        elif where == "port" and line == "END":
            stack.pop()
        else:
            raise ValueError(f"line {number} not read: {line[:80]}")
    if skip_until or stack:
        raise ValueError(f"ends inside {skip_until or stack[-1]}")
    if size is None:
        raise ValueError(f"no MACRO {top} with a SIZE")
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if not signal:
        raise ValueError(f"MACRO {top} has no signal pins")
    supply = {name: pin["use"] for name, pin in pins.items() if name not in signal}
    return {"size": size, "pins": signal, "supply": supply}


# Final layout

def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    for found, what in ((units, "UNITS DISTANCE MICRONS"), (die, "DIEAREA"), (section, "PINS section")):
        if not found:
            raise ValueError(f"no {what}")
    dbu = int(units.group(1))
    points = [tuple(map(int, point)) for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    die_box = (min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points),
               max(y for _, y in points))

    # Convert shapes to microns from the die corner
    statements = [statement.strip() for statement in section.group(2).split(";") if statement.strip()]
    if len(statements) != int(section.group(1)):
        raise ValueError(f"PINS declares {section.group(1)} pins and holds {len(statements)}")
    pins = {}
    for statement in statements:
        pin = read_def_pin(statement)
        if pin["use"] in ("POWER", "GROUND"):
            continue
        pin["shapes"] = {(layer, tuple(Fraction(value - die_box[index % 2], dbu) for index, value in enumerate(box)))
                         for layer, box in pin["shapes"]}
        pins[pin["name"]] = pin
    size = (Fraction(die_box[2] - die_box[0], dbu), Fraction(die_box[3] - die_box[1], dbu))
    return {"size": size, "pins": pins}


def read_def_pin(statement):
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(words) < 2 or words[0] != "-":
        raise ValueError(f"pin statement not read: {statement[:80]}")
    pin = {"name": words[1].replace("\\", ""), "direction": None, "use": "SIGNAL", "shapes": set()}
    waiting = []
    index = 2
    try:
        while index < len(words):
            if words[index] != "+":
                raise ValueError(words[index])
            keyword = words[index + 1]
            index += 2
            if keyword in ("NET", "DIRECTION", "USE"):
                pin[keyword.lower()] = words[index]
                index += 1
            elif keyword in ("SPECIAL", "PORT"):
                continue
            elif keyword == "LAYER":
                layer = words[index]
                index += 1
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                if words[index] != "(" or words[index + 3:index + 5] != [")", "("] or words[index + 7] != ")":
                    raise ValueError("LAYER")
                x0, y0, x1, y1 = (int(words[index + offset]) for offset in (1, 2, 5, 6))
                waiting.append((layer, (x0, y0, x1, y1)))
                index += 8
            elif keyword in ("FIXED", "PLACED", "COVER"):
                if words[index] != "(" or words[index + 3] != ")":
                    raise ValueError(keyword)
                x, y, orient = int(words[index + 1]), int(words[index + 2]), words[index + 4]
                for layer, (x0, y0, x1, y1) in waiting:
                    corners = [pin_order.transform(orient, cx, cy) for cx, cy in ((x0, y0), (x1, y1))]
                    pin["shapes"].add((layer, (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                               x + max(c[0] for c in corners), y + max(c[1] for c in corners))))
                waiting = []
                index += 5
            else:
                raise ValueError(keyword)
    except (ValueError, IndexError, KeyError) as error:
        raise ValueError(f"pin {pin['name']}: not read at '{error}'") from None
    if waiting or not pin["shapes"] and pin["use"] not in ("POWER", "GROUND"):
        raise ValueError(f"pin {pin['name']} has a shape without a placement, or no shape")
    return pin


# Antenna areas
# The expected areas are summed here from the final DEF's connections and the cells' own LEF
# text, so that neither the database nor the flow's script that wrote the abstract is trusted.

def read_cell_areas(path):
    cells = {}
    macro = pin = None
    model = "OXIDE1"
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        words = raw.split("#")[0].replace(";", " ").split()
        if words[:1] == ["MACRO"] and len(words) == 2:
            macro = words[1]
            cells[macro] = {}
        elif words[:1] == ["PIN"] and len(words) == 2 and macro:
            pin = words[1]
            model = "OXIDE1"
            cells[macro][pin] = [Decimal(0), Decimal(0)]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
            pin = None
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == macro:
            macro = None
        elif words[:1] == ["ANTENNAMODEL"] and pin:
            model = words[1]
        elif words[:1] and words[0] in ANTENNA_AREAS and pin:
            kind, value, _ = read_antenna_area(words, f"{path} line {number}")
            index = 0 if kind == "gate" else 1
            # Take a pin's largest area over its layers, the one that it shows once every layer is built
            if kind == "diff" or model == "OXIDE1":
                cells[macro][pin][index] = max(cells[macro][pin][index], value)
    if not cells:
        raise ValueError("no MACRO")
    return cells


def read_connections(path):
    text = Path(path).read_text()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    components = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^\s*NETS\s+(\d+)\s*;(.*?)^\s*END\s+NETS", text, re.M | re.S)
    for found, what in ((design, "DESIGN"), (components, "COMPONENTS section"), (nets, "NETS section")):
        if not found:
            raise ValueError(f"no {what}")
    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(2), re.M))
    if len(masters) != int(components.group(1)):
        raise ValueError(f"COMPONENTS declares {components.group(1)} and holds {len(masters)}")

    # Keep the cell pins of every net that has a block pin
    statements = [statement for statement in nets.group(2).split(";") if statement.strip()]
    if len(statements) != int(nets.group(1)):
        raise ValueError(f"NETS declares {nets.group(1)} nets and holds {len(statements)}")
    pins = {}
    for statement in statements:
        if "( PIN " not in statement:
            continue
        words = statement.split()
        end = words.index("+") if "+" in words else len(words)
        connections = words[2:end]
        if words[0] != "-" or len(connections) % 4 or connections[0::4].count("(") != len(connections) // 4 \
                or connections[3::4].count(")") != len(connections) // 4:
            raise ValueError(f"net {words[1] if len(words) > 1 else ''}: connections not read")
        terms = [(connections[index + 1], connections[index + 2]) for index in range(0, len(connections), 4)]
        for instance, term in terms:
            if instance == "PIN":
                pins[term.replace("\\", "")] = [pair for pair in terms if pair[0] != "PIN"]
    return {"design": design.group(1), "masters": masters, "pins": pins}


def sum_areas(layout, cells, blocks):
    areas = {}
    unknown = set()
    through = 0
    for pin, terms in layout["pins"].items():
        total = [Decimal(0), Decimal(0)]
        for instance, term in terms:
            master = layout["masters"].get(instance)
            if master is None:
                raise ValueError(f"pin {pin}: instance {instance} is not in COMPONENTS")
            table = blocks.get(master) or cells.get(master)
            if table is None:
                unknown.add(master)
            elif term not in table:
                raise ValueError(f"pin {pin}: {master} has no pin {term}")
            else:
                total = [total[0] + table[term][0], total[1] + table[term][1]]
                through += master in blocks
        areas[pin] = total
    if unknown:
        raise ValueError(f"no cell LEF or block DEF for {' '.join(sorted(unknown)[:SHOWN])}")
    return areas, through


def read_areas(path, cell_lefs, block_defs):
    # Sum each block's pins first, then the top's through them
    cells = {}
    for cell_lef in cell_lefs:
        try:
            cells.update(read_cell_areas(cell_lef))
        except (OSError, ValueError) as error:
            raise ValueError(f"{cell_lef}: {error}") from None
    blocks = {}
    for block_def in block_defs:
        try:
            layout = read_connections(block_def)
            blocks[layout["design"]] = sum_areas(layout, cells, {})[0]
        except (OSError, ValueError) as error:
            raise ValueError(f"{block_def}: {error}") from None
    layout = read_connections(path)
    areas, through = sum_areas(layout, cells, blocks)
    return {"design": layout["design"], "areas": areas, "through": through}


# Timing views

def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    cells = {}
    types = {}
    stack = []
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        group = re.fullmatch(r"([\w.]+)\s*\((.*)\)\s*\{", line)
        attribute = re.fullmatch(r"([\w.]+)\s*:\s*(.*?)\s*;?", line)
        if group:
            names = [name.strip().strip('"') for name in group.group(2).split(",")]
            stack.append({"kind": group.group(1), "names": names, "attributes": {}, "pins": {}})
        elif line.rstrip(";") == "}" and stack:
            close_liberty_group(stack, cells, types)
        elif attribute and stack:
            stack[-1]["attributes"][attribute.group(1)] = attribute.group(2).strip('"')
        elif re.fullmatch(r"[\w.]+\s*\(.*\)\s*;?", line) and stack:
            continue
        else:
            raise ValueError(f"line {number} not read: {line[:80]}")
    if stack:
        raise ValueError(f"ends inside the {stack[-1]['kind']} group")
    return cells


def close_liberty_group(stack, cells, types):
    node = stack.pop()
    parent = stack[-1] if stack else None
    kind = node["kind"]
    attributes = node["attributes"]
    if kind == "type":
        types[node["names"][0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
    elif kind == "pin" and parent:
        for name in node["names"]:
            for bit in expand_range(name):
                parent["pins"][bit] = attributes.get("direction")
    elif kind == "bus" and parent:
        pins = node["pins"]
        if not pins:
            first, last = types[attributes["bus_type"]]
            step = 1 if last >= first else -1
            pins = {f"{node['names'][0]}[{bit}]": None for bit in range(first, last + step, step)}
        for name, direction in pins.items():
            parent["pins"][name] = direction or attributes.get("direction")
    elif kind == "cell":
        cells[node["names"][0]] = node["pins"]


def expand_range(name):
    found = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", name)
    if not found:
        return [name]
    first, last = int(found.group(2)), int(found.group(3))
    step = 1 if last >= first else -1
    return [f"{found.group(1)}[{bit}]" for bit in range(first, last + step, step)]


# Netlist and parasitics

def read_netlist(path, module):
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    text = re.sub(r"(?<!\S)//[^\n]*", " ", text)
    header = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise ValueError(f"no module {module}")
    end = text.find("endmodule", header.end())
    if end < 0:
        raise ValueError(f"module {module} has no endmodule")
    port_names = [verilog_name(name) for name in header.group(1).split(",") if name.strip()]

    # Expand declarations into bits, and skip instances
    ports = {}
    nets = set()
    for statement in text[header.end():end].split(";"):
        declaration = re.fullmatch(r"\s*(input|output|inout|wire)\b\s*(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?(.*)",
                                   statement, re.S)
        if not declaration:
            continue
        kind, first, last, names = declaration.groups()
        for name in (verilog_name(name) for name in names.split(",")):
            bits = [name] if first is None else expand_range(f"{name}[{first}:{last}]")
            nets.update(bits)
            if kind != "wire":
                ports[name] = (kind, bits)
    undeclared = [name for name in port_names if name not in ports]
    if undeclared:
        raise ValueError(f"ports without a direction: {' '.join(undeclared[:SHOWN])}")
    return {"ports": {bit: ports[name][0] for name in port_names for bit in ports[name][1]}, "nets": nets}


def verilog_name(word):
    word = word.strip()
    if word.startswith("\\") and len(word) > 1 and not re.search(r"\s", word):
        return word[1:]
    if not IDENTIFIER.fullmatch(word):
        raise ValueError(f"name not read: '{word[:80]}'")
    return word


def read_spef(path):
    design = None
    names = {}
    nets = []
    in_map = False
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("*"):
                continue
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*BUS_DELIMITER") and line.split()[1:] != ["[]"]:
                raise ValueError(f"line {number}: bus delimiter other than []")
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                if len(words) != 3:
                    raise ValueError(f"line {number} not read: {line.strip()[:80]}")
                nets.append(words[1])
            elif in_map and line[1:2].isdigit():
                words = line.split()
                if len(words) != 2:
                    raise ValueError(f"line {number} not read: {line.strip()[:80]}")
                names[words[0]] = words[1]
            else:
                in_map = False
    if design is None:
        raise ValueError("no *DESIGN")
    if not nets:
        raise ValueError("no *D_NET")
    unmapped = [net for net in nets if net.startswith("*") and net not in names]
    if unmapped:
        raise ValueError(f"*D_NET {unmapped[0]} is not in the name map")
    return {"design": design, "nets": [re.sub(r"\\(.)", r"\1", names.get(net, net)) for net in nets]}


# Constraints
# A hand-off SDC is read in an OpenSTA session of its own, on the kit's Liberty and the package's
# netlists alone, and written back by write_sdc, whose output has one port and one delay a line.

SDC_SESSION = r"""
foreach library {@LIBRARIES@} {
  read_liberty $library
}
foreach netlist {@NETLISTS@} {
  read_verilog $netlist
}
link_design @TOP@
puts "session read_sdc"
read_sdc {@SDC@}
puts "session write_sdc"
write_sdc -no_timestamp {@WRITTEN@}
puts "session done"
"""


def sdc_statements(path):
    # Join continued lines, and keep each statement's first line number
    statements = []
    buffer = ""
    start = 0
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        if not buffer:
            start = number
        if raw.endswith("\\"):
            buffer += raw[:-1] + " "
            continue
        statement = (buffer + raw).strip()
        buffer = ""
        if statement and not statement.startswith("#"):
            statements.append((start, statement))
    if buffer.strip():
        statements.append((start, buffer.strip()))
    return statements


def plain_sdc_faults(path):
    differ = []
    for number, statement in sdc_statements(path):
        command = statement.split()[0]
        if command not in SDC_COMMANDS:
            differ.append(f"line {number}: {command} is no SDC command")
            continue

        # Drop braced names, whose brackets and dollar signs are literal
        bare = statement
        while (stripped := re.sub(r"\{[^{}]*\}", "", bare)) != bare:
            bare = stripped
        odd = [word for word in re.findall(r"\[\s*([^\s\]]*)", bare) if word not in SDC_QUERIES]
        if odd:
            differ.append(f"line {number}: [{odd[0]}] is no SDC object query or list")
        for sign, what in (("$", "a Tcl variable"), ("::", "a Tcl namespace"), (";", "a second command")):
            if sign in bare:
                differ.append(f"line {number}: {what} ({sign}) in {command}")
    return differ


def query(kind, text):
    # The names inside [get_KIND {NAMES}] or [get_KIND NAME], or None
    found = re.search(r"\[get_" + kind + r" (?:\{([^}]*)\}|([^\s\]]+))\]", text)
    return (found.group(1) or found.group(2)).split() if found else None


def read_port_delays(path):
    delays = []
    clocks = set()
    for number, statement in sdc_statements(path):
        command = statement.split()[0]
        if command == "create_clock":
            clocks.update(query("ports", statement) or [])
        if command not in ("set_input_delay", "set_output_delay") or "[get_ports" not in statement:
            continue
        found = re.fullmatch(r"set_(input|output)_delay\s+(-?[\d.]+)\s+(.*?)\s*(\[get_ports (?:\{[^}]*\}|[^\s\]]+)\])",
                             statement)
        if not found:
            raise ValueError(f"line {number} not read: {statement[:80]}")
        kind, value, options, ports = found.groups()
        sides = [side for side in ("min", "max") if f"-{side}" in options.split()] or ["min", "max"]
        clock = (query("clocks", options) or [None])[0]
        reference = (query("pins", options) or [None])[0] if "-reference_pin" in options else None
        for port in query("ports", ports):
            for side in sides:
                delays.append({"kind": kind, "port": port, "side": side, "value": Decimal(value), "clock": clock,
                               "reference": reference})
    return {"delays": delays, "clocks": clocks}


def read_budgets(path):
    # [[timing.port]] entries of a signoff configuration, those of its included files first; the
    # included paths are relative to the project's root, the folder above signoff/
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    included = data.get("include", [])
    entries = []
    for name in [included] if isinstance(included, str) else included:
        entries += read_budgets(Path(path).resolve().parent.parent / name)
    return entries + data.get("timing", {}).get("port", [])


def budget(entries, port, mode, key):
    # For each key the first named entry that matches binds, and "*" where none does
    def names(entry):
        return [entry["name"]] if isinstance(entry["name"], str) else entry["name"]

    def matches(entry):
        patterns = [re.escape(name).replace(r"\*", ".*").replace(r"\?", ".") for name in names(entry)]
        return key in entry and mode in entry.get("modes", [mode]) and \
            any(re.fullmatch(pattern, port) for pattern in patterns)

    named = [entry for entry in entries if names(entry) != ["*"]]
    default = [entry for entry in entries if names(entry) == ["*"]]
    for entry in named + default:
        if matches(entry):
            return [Decimal(repr(value)) for value in entry[key]]
    return None


def read_in_sta(arguments, sdc, netlists, label, strict):
    # Read one SDC in a clean session, and return its port delays as write_sdc gives them back
    if not shutil.which("sta"):
        raise Fault("no OpenSTA binary sta on the PATH")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    written = out / f"{label}.sdc"
    written.unlink(missing_ok=True)
    libraries = " ".join(f"{{{Path(path).resolve()}}}" for path in arguments.liberty)
    session = out / f"{label}.tcl"
    session.write_text(SDC_SESSION.replace("@LIBRARIES@", libraries)
                       .replace("@NETLISTS@", " ".join(f"{{{path.resolve()}}}" for path in netlists))
                       .replace("@TOP@", arguments.top).replace("@SDC@", str(Path(sdc).resolve()))
                       .replace("@WRITTEN@", str(written.resolve())))
    print(f"{NAME}: reading {sdc} in a clean sta session", flush=True)
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(session)], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise Fault(f"the sta session on {sdc} ran past {arguments.timeout} s") from None
    log = result.stdout
    (out / f"{label}.log").write_text(log)

    # Fail on an error anywhere, and in the hand-off file's own session on a warning too
    kinds = r"(Warning|Error)" if strict else r"Error"
    before, marked, _ = log.partition("session read_sdc\n")
    faults = [line for line in log.splitlines() if re.match(kinds, line)]
    show(faults)
    if faults or result.returncode != 0 or "session done" not in log.splitlines() or not written.is_file():
        early = not marked or any(re.match(kinds, line) for line in before.splitlines())
        what = ("warning or error" if len(faults) == 1 else "warnings or errors") if strict else \
            ("error" if len(faults) == 1 else "errors")
        raise Fault(f"sta on {sdc}: {len(faults)} {what} {'before' if early else 'in'} read_sdc, exit status "
                    f"{result.returncode} (session and log in {out})")
    return once(read_port_delays, written)


# Checks

def check_signoff(arguments, package):
    report_path = Path(arguments.report)
    if not report_path.is_file():
        raise Fault(f"no signoff report {report_path}")
    try:
        report = json.loads(report_path.read_text())
        inputs = report["inputs"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Fault(f"cannot read the inputs and verdict of {report_path}: {error}") from None
    print(f"{NAME}: signoff run of {report.get('top')} in {report_path}, verdict {verdict}")

    # Hash the GDS and the optional database
    pairs = [(package / "gds" / f"{arguments.top}.gds", arguments.gds_key or f"build/{arguments.top}/final/final.gds")]
    if arguments.odb:
        pairs.append((Path(arguments.odb), arguments.odb_key or f"build/{arguments.top}/final/final.odb"))
    for path, key in pairs:
        if key not in inputs:
            raise Fault(f"the signoff run in {report_path} lists no {key}")
        if not path.is_file():
            raise Fault(f"no {path}")
        if sha256(path) != inputs[key]:
            raise Fault(f"{path} has sha256 {sha256(path)[:16]}, the signoff run recorded {inputs[key][:16]} for {key}")
    # A package is handed off only from a run that signed the layout off
    if verdict != "PASS":
        raise Fault(f"the signoff run in {report_path} read this layout and gave {verdict}, not PASS")
    return f"{', '.join(str(path) for path, _ in pairs)} as signed off, verdict {verdict}"


def check_outline(arguments, package):
    lef = once(read_lef, package / "lef" / f"{arguments.top}.lef", arguments.top)
    layout = once(read_def, arguments.def_path)
    if lef["size"] != layout["size"]:
        raise Fault(f"LEF SIZE {float(lef['size'][0]):g} BY {float(lef['size'][1]):g}, "
                    f"DEF DIEAREA {float(layout['size'][0]):g} by {float(layout['size'][1]):g} um")
    return f"LEF SIZE equals the DEF DIEAREA, {float(lef['size'][0]):g} by {float(lef['size'][1]):g} um"


def check_pins(arguments, package):
    lef = once(read_lef, package / "lef" / f"{arguments.top}.lef", arguments.top)["pins"]
    layout = once(read_def, arguments.def_path)["pins"]
    differ = compare_sets("LEF", set(lef), "DEF", set(layout))
    for name in sorted(set(lef) & set(layout)):
        if lef[name]["direction"] != layout[name]["direction"]:
            differ.append(f"pin {name}: LEF {lef[name]['direction']}, DEF {layout[name]['direction']}")
        if lef[name]["shapes"] != layout[name]["shapes"]:
            differ.append(f"pin {name}: LEF {', '.join(shape_text(*shape) for shape in sorted(lef[name]['shapes']))}; "
                          f"DEF {', '.join(shape_text(*shape) for shape in sorted(layout[name]['shapes']))}")
    show(differ)
    if differ:
        raise Fault(f"{plural(len(differ), 'difference')} between the LEF's signal pins and the final DEF's PINS")
    return f"{len(lef)} signal pins with the final DEF's directions, layers and rectangles"


def check_antenna(arguments, package, block=None):
    if not arguments.cell_lef:
        raise Fault("no --cell-lef, so the cells' antenna areas are unknown")
    def_path, lef_path = block or (arguments.def_path, package / "lef" / f"{arguments.top}.lef")
    block_defs = () if block else tuple(path for path, _ in arguments.block or [])
    expected = once(read_areas, def_path, tuple(arguments.cell_lef), block_defs)
    abstract = once(read_lef, lef_path, expected["design"])
    differ = []
    for name, pin in sorted(abstract["pins"].items()):
        layers = {layer for layer, _ in pin["shapes"]}
        layer = layers.pop() if len(layers) == 1 else None
        for kind, keyword in (("gate", "ANTENNAGATEAREA"), ("diff", "ANTENNADIFFAREA")):
            found = [(value, given) for entry, value, given in pin["antenna"] if entry == kind]
            value = expected["areas"].get(name, [Decimal(0), Decimal(0)])[0 if kind == "gate" else 1]
            if len(found) != 1:
                differ.append(f"pin {name}: {len(found)} {keyword} statements, the cells on its net give "
                              f"{area_text(value)}")
            elif abs(found[0][0] - value) > ANTENNA_TOLERANCE:
                differ.append(f"pin {name}: {keyword} {found[0][0]}, the cells on its net give {area_text(value)}")
            elif found[0][1] != layer:
                differ.append(f"pin {name}: {keyword} on LAYER {found[0][1]}, the pin is on {layer}")
    show(differ)
    if differ:
        raise Fault(f"{plural(len(differ), 'difference')} between the antenna areas of {Path(lef_path).name} "
                    f"and the cells on the pins' nets in {Path(def_path).name}")
    gates = {name: expected["areas"].get(name, [Decimal(0)])[0] for name in abstract["pins"]}
    largest = max(gates, key=gates.get)
    return (f"{Path(lef_path).name}: {len(gates)} signal pins carry the gate and diffusion areas of the cells on "
            f"their nets in {Path(def_path).name} ({plural(expected['through'], 'block pin')} counted), largest gate "
            f"area {area_text(gates[largest])} um2 on {largest}")


def area_text(value):
    return f"{value.normalize():f}"


def check_liberty(arguments, package, corner):
    abstract = once(read_lef, package / "lef" / f"{arguments.top}.lef", arguments.top)
    lef = abstract["pins"]
    cells = once(read_liberty, package / "lib" / f"{arguments.top}_{corner}.lib")
    if arguments.top not in cells:
        raise Fault(f"lib/{arguments.top}_{corner}.lib has no cell {arguments.top}")
    pins = cells[arguments.top]
    differ = [f"{name} is a Liberty {pins[name]} pin and a {abstract['supply'][name]} pin of the LEF"
              for name in sorted(set(pins) & set(abstract["supply"]))]
    differ += compare_sets("Liberty", set(pins) - set(abstract["supply"]), "LEF", set(lef))
    for name in sorted(set(pins) & set(lef)):
        if (pins[name] or "").upper() != (lef[name]["direction"] or "").upper():
            differ.append(f"pin {name}: Liberty {pins[name]}, LEF {lef[name]['direction']}")
    show(differ)
    if differ:
        raise Fault(f"{plural(len(differ), 'difference')} between lib/{arguments.top}_{corner}.lib and the LEF")
    return f"lib/{arguments.top}_{corner}.lib has the LEF's {len(pins)} pins and directions"


def check_netlist(arguments, package):
    lef = once(read_lef, package / "lef" / f"{arguments.top}.lef", arguments.top)["pins"]
    netlist = once(read_netlist, package / "netlist" / f"{arguments.top}.v", arguments.top)
    ports = netlist["ports"]
    differ = compare_sets("netlist", set(ports), "LEF", set(lef))
    for name in sorted(set(ports) & set(lef)):
        if ports[name].upper() != (lef[name]["direction"] or "").upper():
            differ.append(f"port {name}: netlist {ports[name]}, LEF {lef[name]['direction']}")
    show(differ)
    if differ:
        raise Fault(f"{plural(len(differ), 'difference')} between the ports of netlist/{arguments.top}.v and the LEF")
    return f"netlist/{arguments.top}.v has the LEF's {len(ports)} ports and directions"


def check_spef(arguments, package, path):
    spef = once(read_spef, path)
    design = spef["design"]
    if path.stem not in {f"{design}_{corner}" for corner in arguments.corners.split()}:
        raise Fault(f"{path.name} names the design {design}")
    netlist = once(read_netlist, package / "netlist" / f"{design}.v", design)
    known = netlist["nets"]
    unknown = [net for net in spef["nets"] if net not in known]
    show([f"{path.name}: *D_NET {net} is no net of netlist/{design}.v" for net in unknown])
    if unknown:
        raise Fault(f"{len(unknown)} of {len(spef['nets'])} nets of {path.name} are not in netlist/{design}.v")
    return f"{path.name} names {design}, and its {len(spef['nets'])} nets are in netlist/{design}.v"


def check_sdc(arguments, package, path):
    if not path.is_file():
        raise Fault(f"no {path}")
    named = re.fullmatch(re.escape(arguments.top) + r"\.(\w+)", path.stem)
    if not named:
        raise Fault(f"{path.name} names no mode, as {arguments.top}.MODE.sdc does")
    mode = named.group(1)
    if not arguments.liberty or not arguments.budgets:
        raise Fault("no --liberty or no --budgets, so the cells or the port budgets are unknown")
    committed = Path(arguments.constraints) / path.name
    netlists = sorted((package / "netlist").glob("*.v"))
    needed = [*map(Path, arguments.liberty), Path(arguments.budgets), committed]
    missing = [str(file) for file in needed + [package / "netlist" / f"{arguments.top}.v"] if not file.is_file()]
    if missing:
        raise Fault(f"missing {' '.join(missing)}")

    # Hold the file to plain SDC, which needs no sign-off installation
    differ = plain_sdc_faults(path)
    show(differ)
    if differ:
        raise Fault(f"{path.name} is not plain SDC: {plural(len(differ), 'statement')} that a standard STA tool "
                    f"can't read alone")

    # Read it alone, and the committed constraints for the ports that they delay
    # The committed constraints source the sign-off installation's helper, so this machine needs it.
    entries = once(read_budgets, arguments.budgets)
    written = read_in_sta(arguments, path, netlists, f"{path.stem}.handoff", strict=True)
    given = read_in_sta(arguments, committed, netlists, f"{path.stem}.committed", strict=False)

    # Compare each port delay with its budget: -min with the first value and -max with the second
    differ = []
    for delay in written["delays"]:
        key = f"{delay['kind']}_ns"
        limits = budget(entries, delay["port"], mode, key)
        text = (f"{delay['port']}: set_{delay['kind']}_delay -{delay['side']} {delay['value'].normalize():f} "
                f"-clock {delay['clock']}")
        wanted = limits[0 if delay["side"] == "min" else 1] if limits else None
        if wanted is None:
            differ.append(f"{text}, and no {key} budget in {mode}")
        elif delay["value"] != wanted:
            differ.append(f"{text}, budget {wanted:f}")
        if not delay["reference"]:
            differ.append(f"{text} counts from the clock edge, without -reference_pin")

    # Find the budgeted ports that the committed constraints delay and this file does not
    ports = {(delay["port"], delay["kind"]) for delay in written["delays"]}
    constrained = {(delay["port"], delay["kind"]) for delay in given["delays"] if delay["port"] not in given["clocks"]
                   and budget(entries, delay["port"], mode, f"{delay['kind']}_ns") is not None}
    differ += [f"{port}: {committed.parent.name}/{committed.name} sets an {kind} delay, the package's file none"
               for port, kind in sorted(constrained - ports)]
    differ = list(dict.fromkeys(differ))
    show(differ)
    if differ:
        raise Fault(f"{plural(len(differ), 'difference')} between the port delays of {path.name} and the {mode} "
                    f"budgets in {Path(arguments.budgets).name}")
    pins = sorted({delay["reference"] for delay in written["delays"]})
    return (f"reads alone in sta on the package's netlists; {len(written['delays'])} port delays on "
            f"{len(ports)} ports equal the {mode} budgets and count from {', '.join(pins[:3])}"
            f"{' and others' if len(pins) > 3 else ''}; none of the {len(constrained)} budgeted ports that "
            f"{committed.parent.name}/{committed.name} delays is left out")


def check_pin_order(arguments, package):
    path = package / f"{arguments.top}.pins"
    if not path.is_file():
        raise Fault(f"no {path}")
    try:
        expected = pin_order.pin_order(arguments.def_path)
    except (OSError, ValueError, KeyError, IndexError) as error:
        raise Fault(f"pin_order.py cannot read {arguments.def_path}: {error}") from None
    written = path.read_text().split("\n")
    expected = expected + [""]
    differ = [f"line {index + 1}: package '{old}', layout '{new}'"
              for index, (old, new) in enumerate(zip(written, expected)) if old != new]
    if len(written) != len(expected):
        differ.append(f"the package's file has {len(written) - 1} lines, the layout gives {len(expected) - 1}")
    show(differ)
    if differ:
        raise Fault(f"{path.name} differs from what pin_order.py writes from the final DEF")
    return f"{path.name} equals what pin_order.py writes from the final DEF, {len(expected) - 2} pins"


def check_manifest(arguments, package):
    path = package / "MANIFEST"
    if not path.is_file():
        raise Fault("no MANIFEST")
    listed = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        entry = re.fullmatch(r"([0-9a-f]{64})  (?:\./)?(\S.*)", line)
        if not entry:
            raise Fault(f"MANIFEST line {number} not read: {line[:80]}")
        listed[entry.group(2)] = entry.group(1)
    present = {str(file.relative_to(package)) for file in package.rglob("*") if file.is_file()} - {"MANIFEST"}
    print(f"{NAME}: hashing {len(present)} files")
    differ = compare_sets("MANIFEST", set(listed), "package", present)
    differ += [f"{name}: sha256 {sha256(package / name)[:16]}, MANIFEST {listed[name][:16]}"
               for name in sorted(set(listed) & present) if sha256(package / name) != listed[name]]
    show(differ)
    if differ:
        raise Fault(f"{plural(len(differ), 'difference')} between MANIFEST and the files")
    return f"MANIFEST checksums match its {len(listed)} files"


def compare_sets(first_name, first, second_name, second):
    differ = [f"{name} is in the {first_name} only" for name in sorted(first - second)]
    return differ + [f"{name} is in the {second_name} only" for name in sorted(second - first)]


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def show(differ):
    for line in differ[:SHOWN]:
        print(f"{NAME}:   {line}")
    if len(differ) > SHOWN:
        print(f"{NAME}:   and {len(differ) - SHOWN} more")


def main():
    parser = argparse.ArgumentParser(description="check a hand-off package against the signed-off layout")
    parser.add_argument("--package", required=True, help="hand-off folder")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the signed-off layout")
    parser.add_argument("--report", required=True, help="report.json of the signoff run")
    parser.add_argument("--top", required=True, help="block name")
    parser.add_argument("--corners", default="slow typ fast", help="corners of the timing views and SPEF")
    parser.add_argument("--odb", help="final database beside the DEF, to hold to the signoff run's too")
    parser.add_argument("--gds-key", help="report input of the GDS, build/TOP/final/final.gds by default")
    parser.add_argument("--odb-key", help="report input of the database, build/TOP/final/final.odb by default")
    parser.add_argument("--cell-lef", action="append", help="LEF of cells or memories, for their antenna areas")
    parser.add_argument("--block", nargs=2, action="append", metavar=("DEF", "LEF"),
                        help="final DEF and abstract of a hardened block inside the top")
    parser.add_argument("--modes", default="func shift", help="modes of the SDC files")
    parser.add_argument("--liberty", action="append", help="slow Liberty of cells and memories, to read the SDC")
    parser.add_argument("--budgets", help="signoff configuration whose [[timing.port]] entries give the port budgets")
    parser.add_argument("--constraints", default=str(ROOT / "constraints"), help="folder of the committed SDC files")
    parser.add_argument("--out", default=str(ROOT / "build/checks/handoff"), help="folder of the sta sessions")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each sta session")
    arguments = parser.parse_args()
    package = Path(arguments.package)
    corners = arguments.corners.split()
    print(f"{NAME}: package {package}, final DEF {arguments.def_path}, top {arguments.top}")

    # List the checks, one per corner, SPEF file and SDC file
    spefs = sorted(set((package / "spef").glob("*.spef")) |
                   {package / "spef" / f"{arguments.top}_{corner}.spef" for corner in corners})
    sdcs = sorted(set((package / "sdc").glob("*.sdc")) |
                  {package / "sdc" / f"{arguments.top}.{mode}.sdc" for mode in arguments.modes.split()})
    checks = [("signoff", check_signoff, ()), ("outline", check_outline, ()), ("pins", check_pins, ())]
    checks += [("antenna", check_antenna, ())]
    checks += [(f"antenna {Path(lef).stem}", check_antenna, ((Path(path), Path(lef)),))
               for path, lef in arguments.block or []]
    checks += [(f"liberty {corner}", check_liberty, (corner,)) for corner in corners]
    checks += [("netlist", check_netlist, ())]
    checks += [(f"spef {path.stem}", check_spef, (path,)) for path in spefs]
    checks += [(f"sdc {path.stem}", check_sdc, (path,)) for path in sdcs]
    checks += [("pin order", check_pin_order, ()), ("manifest", check_manifest, ())]

    passed = 0
    failed = 0
    for label, check, extra in checks:
        try:
            text = check(arguments, package, *extra)
        except Fault as fault:
            print(f"{NAME}: FAIL {label}: {fault}")
            failed += 1
        else:
            print(f"{NAME}: pass {label}: {text}")
            passed += 1
    print(f"{NAME}: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
