#!/usr/bin/env python3
"""Wire table fit for the global route estimate"""

import argparse
import heapq
import math
import os
import re
import subprocess
import sys
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parent.parent
TIMING = ROOT / "scripts" / "estimate_compare.tcl"
CORNERS = "slow fast"

# Layers and vias that the estimate uses at each level, and how its routes are rebuilt
# The partition's stage ends on an incremental route after repair, which a fresh route of the
# stage's database does not reproduce net by net, so the stage is replayed on its input. The top
# routes every net again after repair, so its database is routed again, as its estimate stage does.
LEVELS = {
    "link_partition": {
        "layers": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"],
        "vias": ["Via1", "Via2", "Via3", "Via4"],
        "source": "replay",
        "replay_input": "4_1_clock_tree.odb",
        "placement_layers": "",
    },
    "spike_router": {
        "layers": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"],
        "vias": ["Via1", "Via2", "Via3", "Via4", "TopVia1"],
        "source": "reroute",
        "placement_layers": "Metal3 Metal4 Metal5",
    },
}
# Resistance is fitted by group: Metal2 to Metal5 have one thickness and the extraction gives them
# one resistance, and per-layer values traded wire against vias to fit detours (Metal3 0.07 ohm/um
# against 45 ohm for Via1 on the partition).
RESISTANCE_GROUPS = [{"Metal2", "Metal3", "Metal4", "Metal5"}, {"Via1", "Via2", "Via3", "Via4"},
                     {"TopMetal1"}, {"TopVia1"}]
METALS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"}
CLOCK_PINS = {"CLK", "A_CLK", "clk_router", "clk_fabric"}
WORST = 100
SAMPLE = 200


def note(text):
    print(f"fit: {text}", flush=True)


def fail(text):
    print(f"fit: FAIL, {text}", flush=True)
    sys.exit(1)


def need(path, what):
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        fail(f"{what} {path} is missing or empty")
    return Path(path)


# SPEF reading

def plain(name):
    return name.replace("\\", "")


class Net:
    __slots__ = ("name", "pins", "caps", "edges", "total")

    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.pins = {}
        self.caps = {}
        self.edges = []


def read_spef(path):
    """Nets of a SPEF: pins with direction, node capacitance (coupling counted to ground) and resistors"""
    path = need(path, "SPEF")
    names = {}
    nets = {}
    units = {"C": 1.0, "R": 1.0}
    scale = {"PF": 1.0, "FF": 1e-3, "NF": 1e3, "KOHM": 1.0, "OHM": 1e-3}

    def resolve(token):
        head, sep, tail = token.partition(":")
        if head.startswith("*"):
            head = names.get(head, head)
        return plain(head + sep + tail)

    net = None
    section = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            if key in ("*C_UNIT", "*R_UNIT"):
                units[key[1]] = float(words[1]) * scale[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*PORTS":
                section = "ports"
            elif key == "*D_NET":
                net = Net(resolve(words[1]), float(words[2]) * units["C"])
                nets[net.name] = net
                section = None
            elif key == "*CONN":
                section = "conn"
            elif key == "*CAP":
                section = "cap"
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                net = None
                section = None
            elif key.startswith("*") and section == "conn":
                if key in ("*P", "*I"):
                    net.pins[resolve(words[1])] = (key, words[2])
            elif section == "map":
                names[key] = words[1]
            elif section == "cap":
                if len(words) == 3:
                    node = resolve(words[1])
                    net.caps[node] = net.caps.get(node, 0.0) + float(words[2]) * units["C"]
                elif len(words) == 4:
                    node = resolve(words[1])
                    if not node.startswith(net.name + ":") and resolve(words[2]).startswith(net.name + ":"):
                        node = resolve(words[2])
                    net.caps[node] = net.caps.get(node, 0.0) + float(words[3]) * units["C"]
                else:
                    fail(f"{path}:{number}: unparsed capacitance line: {line.strip()}")
            elif section == "res":
                if len(words) != 4:
                    fail(f"{path}:{number}: unparsed resistance line: {line.strip()}")
                net.edges.append((resolve(words[1]), resolve(words[2]), float(words[3]) * units["R"]))
            elif section in ("ports", None):
                continue
            else:
                fail(f"{path}:{number}: unparsed line in {section}: {line.strip()}")
    if not nets:
        fail(f"{path} holds no net")
    return nets


def driver_and_sinks(net):
    """The net's driving node and its load nodes, or None for a net without one driver"""
    drivers = []
    sinks = []
    for node, (kind, direction) in net.pins.items():
        # An instance pin drives when it is an output, a port when it is an input
        drives = direction == "O" if kind == "*I" else direction == "I"
        (drivers if drives else sinks).append(node)
    if len(drivers) != 1 or not sinks:
        return None
    return drivers[0], sinks


def pin_name(node):
    inst, sep, pin = node.rpartition(":")
    return f"{inst}/{pin}" if sep else node


def is_clock(net, sinks):
    if net.name.startswith("clknet") or net.name in CLOCK_PINS:
        return True
    return any(node.rpartition(":")[2] in CLOCK_PINS for node in sinks)


# RC trees

def tree(edges, root):
    """Spanning tree by least resistance from the root: order, parent and edge index of each node"""
    adjacency = {}
    for index, (a, b, _) in enumerate(edges):
        adjacency.setdefault(a, []).append((b, index))
        adjacency.setdefault(b, []).append((a, index))
    distance = {root: 0.0}
    parent = {root: (None, None)}
    order = []
    heap = [(0.0, root)]
    done = set()
    while heap:
        dist, node = heapq.heappop(heap)
        if node in done:
            continue
        done.add(node)
        order.append(node)
        for other, index in adjacency.get(node, ()):
            step = dist + edges[index][2]
            if other not in distance or step < distance[other] - 1e-15:
                distance[other] = step
                parent[other] = (node, index)
                heapq.heappush(heap, (step, other))
    return order, parent


def elmore(order, parent, resistance, capacitance):
    """Path resistance and Elmore delay of each node, for edge resistances and node capacitances"""
    below = {node: capacitance.get(node, 0.0) for node in order}
    for node in reversed(order):
        up, _ = parent[node]
        if up is not None:
            below[up] += below[node]
    path = {}
    delay = {}
    for node in order:
        up, index = parent[node]
        if up is None:
            path[node] = 0.0
            delay[node] = 0.0
        else:
            path[node] = path[up] + resistance[index]
            delay[node] = delay[up] + resistance[index] * below[node]
    return path, delay, below


# Extraction side

def extracted_nets(spef, pin_caps):
    """Wire capacitance, and each sink's path resistance and Elmore delay with its pin load"""
    result = {}
    for name, net in read_spef(spef).items():
        ends = driver_and_sinks(net)
        if ends is None:
            continue
        root, sinks = ends
        order, parent = tree(net.edges, root)
        capacitance = dict(net.caps)
        for sink in sinks:
            capacitance[sink] = capacitance.get(sink, 0.0) + pin_caps.get(pin_name(sink), 0.0)
        path, delay, _ = elmore(order, parent, [edge[2] for edge in net.edges], capacitance)
        if any(sink not in path for sink in sinks):
            continue
        result[name] = {
            "pins": frozenset(net.pins),
            "clock": is_clock(net, sinks),
            "wire": sum(net.caps.values()),
            "sinks": {sink: (path[sink], delay[sink]) for sink in sinks},
        }
    return result


# Estimate side

class Estimate:
    """The estimate's RC trees with each resistor's length by layer and each node's wire by layer"""

    def __init__(self, folder, units, pin_caps):
        self.units = units
        runs = []
        for unit in units:
            runs.append(read_spef(folder / f"unit_{unit}.spef"))
            note(f"read the estimate with unit {unit}")
        self.nets = {}
        for name, first in runs[0].items():
            ends = driver_and_sinks(first)
            if ends is None:
                continue
            root, sinks = ends
            count = len(first.edges)
            lengths = numpy.zeros((count, len(units)))
            nodes = sorted(set(first.caps) | {n for edge in first.edges for n in edge[:2]} | set(first.pins))
            node_index = {node: i for i, node in enumerate(nodes)}
            wire = numpy.zeros((len(nodes), len(units)))
            for k, run in enumerate(runs):
                other = run.get(name)
                if other is None or len(other.edges) != count:
                    fail(f"the estimate's net {name} has a different shape in the {units[k]} run")
                for i, (a, b, value) in enumerate(other.edges):
                    if (a, b) != first.edges[i][:2]:
                        fail(f"the estimate's net {name} has a different resistor {i} in the {units[k]} run")
                    lengths[i, k] = value * 1.0e3
                for node, value in other.caps.items():
                    wire[node_index[node], k] = value / 1.0e-4
            load = numpy.zeros(len(nodes))
            for sink in sinks:
                load[node_index[sink]] = pin_caps.get(pin_name(sink), 0.0)
            order, parent = tree([(a, b, 1.0 + lengths[i].sum()) for i, (a, b, _) in enumerate(first.edges)], root)
            if any(sink not in parent for sink in sinks):
                continue
            self.nets[name] = {
                "pins": frozenset(first.pins),
                "clock": is_clock(first, sinks),
                "root": root,
                "sinks": sinks,
                "nodes": node_index,
                "order": [node_index[n] for n in order],
                "parent": [(node_index[parent[n][0]] if parent[n][0] is not None else -1, parent[n][1]) for n in order],
                "lengths": lengths,
                "wire": wire,
                "load": load,
            }

    def wire_lengths(self, name):
        """Wire on each layer (um), from the unit capacitance"""
        return self.nets[name]["wire"].sum(axis=0)

    def delays(self, name, resistance, capacitance):
        """Path resistance and Elmore delay at each sink for a table (per unit; capacitance in pF/um)"""
        net = self.nets[name]
        node_cap = net["wire"] @ capacitance + net["load"]
        edge_res = net["lengths"] @ resistance
        below = numpy.zeros(len(node_cap))
        for node in net["order"]:
            below[node] = node_cap[node]
        for node, (up, _) in zip(reversed(net["order"]), reversed(net["parent"])):
            if up >= 0:
                below[up] += below[node]
        path = {}
        delay = {}
        # Sensitivity of each node's delay to each unit's resistance, for the resistance fit
        share = {}
        for node, (up, index) in zip(net["order"], net["parent"]):
            if up < 0:
                path[node] = 0.0
                delay[node] = 0.0
                share[node] = numpy.zeros(len(self.units))
            else:
                path[node] = path[up] + edge_res[index]
                delay[node] = delay[up] + edge_res[index] * below[node]
                share[node] = share[up] + net["lengths"][index] * below[node]
        result = {}
        for sink in net["sinks"]:
            i = net["nodes"][sink]
            result[sink] = (path[i], delay[i], share[i])
        return result


# Tables

def read_table(path):
    """Layer resistance and capacitance, and via resistance, from a wire_rc.tcl"""
    text = need(path, "wire table").read_text()
    layers = {}
    vias = {}
    match = re.search(r"set extracted \{(.*?)\}", text, re.S)
    if not match:
        fail(f"{path} has no 'set extracted' table")
    for line in match.group(1).strip().splitlines():
        words = line.split()
        if len(words) != 3:
            fail(f"{path}: unparsed table line: {line.strip()}")
        layers[words[0]] = (float(words[1]), float(words[2]))
    match = re.search(r"set via_resistance \{(.*?)\}", text, re.S)
    if match:
        words = match.group(1).split()
        vias = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
    return layers, vias


def platform_table(platform):
    """The platform's set_layer_rc values, which stand for any layer or via that a table leaves out"""
    layers = {}
    vias = {}
    for line in need(Path(platform) / "setRC.tcl", "platform wire values").read_text().splitlines():
        match = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
        if match:
            layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        match = re.match(r"set_layer_rc -via (\S+) -resistance (\S+)", line)
        if match:
            vias[match.group(1)] = float(match.group(2))
    return layers, vias


def rc_factor(level):
    """The slow corner's capacitance factor, which the estimate and the extraction both apply"""
    text = need(ROOT / "flow" / level / "config.mk", "level settings").read_text()
    match = re.search(r"^export RC_FACTORS = .*\bslow ([0-9.]+)", text, re.M)
    if not match:
        fail(f"flow/{level}/config.mk sets no slow factor in RC_FACTORS")
    return float(match.group(1))


def table_vectors(setting, units, level_setting):
    """Resistance per unit (kohm/um or kohm a cut) and capacitance per unit (pF/um), nominal"""
    layers, vias = setting
    base_layers, base_vias = level_setting
    resistance = []
    capacitance = []
    for unit in units:
        if unit in METALS:
            value = layers.get(unit, base_layers.get(unit))
            if value is None:
                fail(f"no resistance or capacitance for {unit}")
            resistance.append(value[0])
            capacitance.append(value[1])
        else:
            resistance.append(vias.get(unit, base_vias.get(unit, 0.0)))
            capacitance.append(0.0)
    return numpy.array(resistance), numpy.array(capacitance)



def nonnegative_least_squares(matrix, target):
    """Lawson and Hanson's active set method, small problems only"""
    count = matrix.shape[1]
    solution = numpy.zeros(count)
    passive = numpy.zeros(count, dtype=bool)
    gradient = matrix.T @ (target - matrix @ solution)
    for _ in range(3 * count + 10):
        if passive.all() or gradient[~passive].max(initial=-1) <= 1e-12 * max(1.0, abs(gradient).max()):
            break
        candidate = numpy.where(~passive, gradient, -numpy.inf).argmax()
        passive[candidate] = True
        while True:
            trial = numpy.zeros(count)
            trial[passive] = numpy.linalg.lstsq(matrix[:, passive], target, rcond=None)[0]
            if (trial[passive] > 0).all():
                solution = trial
                break
            blocked = passive & (trial <= 0)
            step = numpy.min(solution[blocked] / (solution[blocked] - trial[blocked]))
            solution = solution + step * (trial - solution)
            passive &= solution > 1e-15
            solution[~passive] = 0.0
        gradient = matrix.T @ (target - matrix @ solution)
    return solution


# Pins and endpoints

def read_pins(path):
    caps = {}
    for number, line in enumerate(need(path, "pin list").read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            fail(f"{path}:{number}: unparsed pin line: {line}")
        caps[plain(words[0])] = float(words[1])
    return caps


def read_cells(path):
    """Instances and their cells, without fill"""
    cells = {}
    for number, line in enumerate(need(path, "instance list").read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            fail(f"{path}:{number}: unparsed instance line: {line}")
        if not words[1].startswith(("sg13g2_fill", "sg13g2_decap")):
            cells[words[0]] = words[1]
    return cells


def read_endpoints(path):
    """Each endpoint's worst slack, since an endpoint can end paths of more than one group"""
    slacks = {}
    for number, line in enumerate(need(path, "endpoint list").read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 4:
            fail(f"{path}:{number}: unparsed endpoint line: {line}")
        key = (words[0], words[1], words[2])
        slacks[key] = min(float(words[3]), slacks.get(key, math.inf))
    return slacks


def statistics(errors):
    values = numpy.array(errors)
    return {
        "count": len(values),
        "mean": values.mean(),
        "spread": values.std(),
        "optimistic": values.max(),
        "pessimistic": values.min(),
    }


def endpoint_sets(extracted, check, corner):
    """Worst endpoints of the routed layout, an even sample over the rest, and all"""
    ranked = sorted((slack, name) for (kind, scene, name), slack in extracted.items()
                    if kind == check and scene == corner)
    names = [name for _, name in ranked]
    worst = names[:WORST]
    rest = names[WORST:]
    step = max(1, len(rest) // SAMPLE)
    return {"worst": worst, "sample": rest[::step][:SAMPLE], "all": names}


# The fit, run inside the estimate session once its unit runs are written

def fit(level, out):
    setting = LEVELS[level]
    units = setting["layers"] + setting["vias"]
    factor = rc_factor(level)
    platform = platform_table(os.environ.get("PLATFORM_DIR", ROOT / "build" / "platform" / "ihp-sg13g2"))
    flow_table = read_table(ROOT / "flow" / level / "wire_rc.tcl")
    estimate_folder = out / "estimate"
    extracted_folder = out / "extracted"

    note("reading the extraction")
    extracted = extracted_nets(need(Path(os.environ["FIT_SPEF"]), "extraction"),
                               read_pins(extracted_folder / "pins_extracted.txt"))
    note(f"{len(extracted)} extracted nets with one driver")
    estimate = Estimate(estimate_folder, units, read_pins(estimate_folder / "pins_estimate.txt"))
    note(f"{len(estimate.nets)} estimated nets with one driver")

    # Match nets by name and pins, signal nets only
    matched = [name for name, net in estimate.nets.items()
               if name in extracted and extracted[name]["pins"] == net["pins"] and not net["clock"]]
    clocks = [name for name, net in estimate.nets.items()
              if name in extracted and extracted[name]["pins"] == net["pins"] and net["clock"]]
    changed = [name for name in estimate.nets if name in extracted and extracted[name]["pins"] != estimate.nets[name]["pins"]]
    note(f"{len(matched)} signal nets and {len(clocks)} clock nets match by name and pins, {len(changed)} changed their pins")
    if len(matched) < 100:
        fail(f"only {len(matched)} nets match between the estimate and the extraction")

    # Fit each layer's capacitance to the extracted wire capacitance
    layer_count = len(setting["layers"])
    lengths = numpy.array([estimate.wire_lengths(name)[:layer_count] for name in matched])
    wire = numpy.array([extracted[name]["wire"] for name in matched])
    used = lengths.sum(axis=0)
    note("wire by layer, um: " + ", ".join(f"{layer} {length:.0f}" for layer, length in zip(setting["layers"], used)))
    flow_resistance, flow_capacitance = table_vectors(flow_table, units, platform)
    fitted_capacitance = flow_capacitance.copy()
    free = [k for k in range(layer_count) if used[k] > 0.005 * used.sum()]
    solution = nonnegative_least_squares(lengths[:, free] * factor, wire)
    for k, value in zip(free, solution):
        fitted_capacitance[k] = value
    note("capacitance, fF/um nominal: " + ", ".join(
        f"{setting['layers'][k]} {flow_capacitance[k] * 1e3:.4f} -> {fitted_capacitance[k] * 1e3:.4f}" for k in range(layer_count)))

    # Fit each group's resistance to the extracted Elmore delay at every sink, with the fitted capacitance
    rows = []
    targets = []
    for name in matched:
        sinks = estimate.delays(name, flow_resistance, fitted_capacitance * factor_vector(units, factor))
        for sink, (_, _, share) in sinks.items():
            if sink in extracted[name]["sinks"]:
                rows.append(share)
                targets.append(extracted[name]["sinks"][sink][1])
    rows = numpy.array(rows)
    targets = numpy.array(targets)
    share_used = rows.sum(axis=0)
    groups = [[k for k, unit in enumerate(units) if unit in group and share_used[k] > 0] for group in RESISTANCE_GROUPS]
    groups = [group for group in groups if share_used[group].sum() > 0.002 * share_used.sum()]
    if not groups:
        fail("no layer group carries enough of the estimate's resistance to fit")
    fixed = [k for k in range(len(units)) if not any(k in group for group in groups)]
    columns = numpy.stack([rows[:, group].sum(axis=1) for group in groups], axis=1)
    solution = nonnegative_least_squares(columns, targets - rows[:, fixed] @ flow_resistance[fixed])
    fitted_resistance = flow_resistance.copy()
    for group, value in zip(groups, solution):
        fitted_resistance[group] = value
    note("resistance, ohm/um or ohm a cut: " + ", ".join(
        f"{unit} {flow_resistance[k] * 1e3:.3f} -> {fitted_resistance[k] * 1e3:.3f}" for k, unit in enumerate(units)))

    write_table(out / "fitted_wire_rc.tcl", level, setting, fitted_resistance, fitted_capacitance, used, len(matched))
    numpy.savez(out / "fit.npz", units=numpy.array(units), flow_resistance=flow_resistance, flow_capacitance=flow_capacitance,
                fitted_resistance=fitted_resistance, fitted_capacitance=fitted_capacitance, factor=factor)
    note(f"wrote {out / 'fitted_wire_rc.tcl'}")


def factor_vector(units, factor):
    return numpy.array([factor if unit in METALS else 0.0 for unit in units])


def write_table(path, level, setting, resistance, capacitance, used, nets):
    """The table as flow/LEVEL/wire_rc.tcl takes it, for the layers that the estimate uses"""
    layer_lines = []
    for k, layer in enumerate(setting["layers"]):
        if used[k] >= 1.0:
            layer_lines.append(f"  {layer:<9} {resistance[k]:.3E} {capacitance[k]:.3E}")
    via_words = " ".join(f"{via} {resistance[len(setting['layers']) + i]:.2E}" for i, via in enumerate(setting["vias"]))
    text = f"""# Global route wire model

# Take each layer's capacitance per um, one resistance for Metal2 to Metal5 and one for their vias
# from a least-squares fit over {nets} signal nets of the routed {level}'s extraction
set extracted {{
{chr(10).join(layer_lines)}
}}
set via_resistance {{{via_words}}}
source $::env(FLOW_COMMON)/layer_rc.tcl
set_extracted_rc $extracted $via_resistance
"""
    path.write_text(text)


# Comparison of the tables

def format_row(label, stats):
    return (f"{label:<34} {stats['count']:>6} {stats['mean']:>8.3f} {stats['spread']:>8.3f} "
            f"{stats['optimistic']:>8.3f} {stats['pessimistic']:>8.3f}")


def compare(level, out, reference="extracted"):
    setting = LEVELS[level]
    units = setting["layers"] + setting["vias"]
    lines = [f"Global route estimate against extraction, {level}", "",
             f"extraction: {os.environ['FIT_SPEF']}"]
    extracted = read_endpoints(out / reference / "endpoints_extracted.txt")
    tables = {"flow": read_endpoints(out / "estimate" / "endpoints_flow.txt"),
              "fitted": read_endpoints(out / "estimate" / "endpoints_fitted.txt")}
    if (out / "estimate" / "endpoints_placement.txt").is_file():
        tables["placement"] = read_endpoints(out / "estimate" / "endpoints_placement.txt")

    # Instances of the estimate's database against the routed one
    estimate_cells = read_cells(out / "estimate" / "pins_estimate_cells.txt")
    routed_cells = read_cells(out / reference / "pins_extracted_cells.txt")
    same = sum(1 for name, master in estimate_cells.items() if routed_cells.get(name) == master)
    resized = sum(1 for name, master in estimate_cells.items() if name in routed_cells and routed_cells[name] != master)
    lines.append(f"instances: {len(estimate_cells)} estimated, {len(routed_cells)} routed, {same} alike, "
                 f"{resized} resized, {len(estimate_cells) - same - resized} only estimated, "
                 f"{sum(1 for name in routed_cells if name not in estimate_cells)} only routed")
    stage_cells = out / "stage" / "pins_stage_cells.txt"
    if stage_cells.is_file():
        stage = read_cells(stage_cells)
        differ = sum(1 for name, master in estimate_cells.items() if stage.get(name) != master)
        differ += sum(1 for name in stage if name not in estimate_cells)
        lines.append(f"instances: the estimate's database against the stage database given: {differ} differ "
                     f"of {len(stage)}")

    # Endpoint slack, estimate less extraction: positive is optimistic
    lines += ["", "slack error, estimate less extraction (ns); positive is optimistic",
              f"{'endpoints':<34} {'count':>6} {'mean':>8} {'spread':>8} {'optim.':>8} {'pessim.':>8}"]
    margins = {}
    for check, corner in (("setup", "slow"), ("hold", "slow"), ("hold", "fast")):
        groups = endpoint_sets(extracted, check, corner)
        for group, names in groups.items():
            for table, slacks in tables.items():
                errors = [slacks[(check, corner, name)] - extracted[(check, corner, name)]
                          for name in names if (check, corner, name) in slacks]
                if not errors:
                    fail(f"no {check} endpoint at {corner} of the {group} set is timed with the {table} table")
                stats = statistics(errors)
                margins[(check, corner, group, table)] = stats
                lines.append(format_row(f"{check} {corner} {group}, {table}", stats))
    lines += ["", "worst setup endpoints at slow (ns)",
              f"{'endpoint':<70} " + " ".join(f"{table:>9}" for table in tables) + f" {'routed':>9}"]
    for name in endpoint_sets(extracted, "setup", "slow")["worst"][:10]:
        key = ("setup", "slow", name)
        lines.append(f"{name:<70} " + " ".join(f"{slacks.get(key, math.nan):>9.3f}" for slacks in tables.values())
                     + f" {extracted[key]:>9.3f}")

    # Net by net: wire capacitance and Elmore delay at the sinks
    parameters = numpy.load(out / "fit.npz")
    factors = factor_vector(units, float(parameters["factor"]))
    extracted_net = extracted_nets(need(Path(os.environ["FIT_SPEF"]), "extraction"),
                                   read_pins(out / reference / "pins_extracted.txt"))
    estimate = Estimate(out / "estimate", units, read_pins(out / "estimate" / "pins_estimate.txt"))
    matched = [name for name, net in estimate.nets.items()
               if name in extracted_net and extracted_net[name]["pins"] == net["pins"]]
    lines += ["", "nets, estimate against extraction",
              f"{'quantity':<46} {'nets':>6} {'ratio':>7} {'spread':>7} {'error':>9} {'spread':>9}"]
    for kind in ("signal", "clock"):
        names = [name for name in matched if estimate.nets[name]["clock"] == (kind == "clock")]
        for table in ("flow", "fitted"):
            resistance = parameters[f"{table}_resistance"]
            capacitance = parameters[f"{table}_capacitance"] * factors
            estimated_wire = numpy.array([estimate.nets[name]["wire"].sum(axis=0) @ capacitance for name in names])
            routed_wire = numpy.array([extracted_net[name]["wire"] for name in names])
            delays = []
            for name in names:
                for sink, (_, delay, _) in estimate.delays(name, resistance, capacitance).items():
                    if sink in extracted_net[name]["sinks"]:
                        delays.append((delay, extracted_net[name]["sinks"][sink][1]))
            delays = numpy.array(delays)
            positive = routed_wire > 1e-6
            ratio = estimated_wire[positive] / routed_wire[positive]
            lines.append(f"{kind + ' wire capacitance (pF), ' + table:<46} {len(names):>6} {numpy.median(ratio):>7.3f} "
                         f"{ratio.std():>7.3f} {(estimated_wire - routed_wire).mean():>9.5f} "
                         f"{(estimated_wire - routed_wire).std():>9.5f}")
            long = delays[:, 1] > 0.005
            ratio = delays[long, 0] / delays[long, 1]
            lines.append(f"{kind + ' Elmore delay over 5 ps (ns), ' + table:<46} {int(long.sum()):>6} "
                         f"{numpy.median(ratio):>7.3f} {ratio.std():>7.3f} {(delays[:, 0] - delays[:, 1]).mean():>9.5f} "
                         f"{(delays[:, 0] - delays[:, 1]).std():>9.5f}")
    lines.append("ratio: median of estimate over extraction; error: mean and spread of estimate less extraction")

    report = out / ("report.txt" if reference == "extracted" else f"report_{reference}.txt")
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    note(f"wrote {report}")


# Sessions

def session(level, source, stage_input, stage_output, log, settings):
    command = ["make", "-s", "-f", str(ROOT / "flow" / "common" / "stage.mk"),
               f"DESIGN_CONFIG={ROOT / 'flow' / level / 'config.mk'}",
               f"STAGE_SCRIPT={TIMING}", f"STAGE_INPUT={stage_input}", f"STAGE_OUTPUT={stage_output}",
               f"STAGE_LOG={log}", f"COMPARE_SOURCE={source}"] + [f"{key}={value}" for key, value in settings.items()]
    note(f"{source} session on {stage_input}, log {log}")
    result = subprocess.run(command, cwd=ROOT)
    if result.returncode != 0:
        fail(f"the {source} session failed (exit {result.returncode}), see {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--odb", required=True, type=Path, help="global route database (5_1_global_route.odb)")
    parser.add_argument("--spef", required=True, type=Path, help="routed layout's slow extraction (final_slow.spef)")
    parser.add_argument("--routed-odb", type=Path, help="database of that extraction, final.odb beside it by default")
    parser.add_argument("--views", type=Path, help="partition views that the top reads, the build's own by default")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--fit-only", action="store_true", help=argparse.SUPPRESS)
    parser.add_argument("--compare-only", metavar="NAME",
                        help="time --routed-odb on --spef into --out/NAME, then compare the estimates already in --out")
    args = parser.parse_args()
    out = args.out.resolve()
    setting = LEVELS[args.level]

    # Check the inputs, and read the extraction through before any session starts
    spef = need(args.spef, "extraction").resolve()
    if not spef.name.endswith("slow.spef"):
        fail(f"{spef} is not a slow corner extraction (name ending in slow.spef)")
    prefix = str(spef)[:-len("slow.spef")]
    need(prefix + "fast.spef", "fast corner extraction")
    os.environ["FIT_SPEF"] = str(spef)
    if args.fit_only:
        fit(args.level, out)
        return
    note(f"{len(read_spef(spef))} nets in {spef}")
    odb = need(args.odb, "global route database").resolve()
    routed = need(args.routed_odb or spef.parent / "final.odb", "routed database").resolve()

    out.mkdir(parents=True, exist_ok=True)
    settings = {"NUM_CORES": args.threads, "CORNERS": CORNERS}
    if args.level == "spike_router":
        views = (args.views or odb.parent.parent / "link_partition" / "views").resolve()
        for corner in ("slow", "typ", "fast"):
            need(views / f"link_partition_{corner}.lib", "partition view")
        settings |= {"PARTITION_VIEWS": views, "FLOW_SDC": ROOT / "constraints" / "spike_router.func.sdc"}

    # Compare the estimates already made against another extraction
    if args.compare_only:
        for name in ("endpoints_flow.txt", "endpoints_fitted.txt"):
            need(out / "estimate" / name, "estimate")
        session(args.level, "extracted", routed, out / f"{args.compare_only}.list", out / f"{args.compare_only}.log",
                settings | {"SCAN_FREE": 0, "COMPARE_OUT": out / args.compare_only, "COMPARE_SPEF": prefix})
        compare(args.level, out, args.compare_only)
        return

    # Time the routed layout on its extraction, and list the stage database's instances
    session(args.level, "extracted", routed, out / "extracted.list", out / "extracted.log",
            settings | {"SCAN_FREE": 0, "COMPARE_OUT": out / "extracted", "COMPARE_SPEF": prefix})
    session(args.level, "cells", odb, out / "stage.list", out / "stage.log",
            settings | {"SCAN_FREE": 0, "COMPARE_OUT": out / "stage"})

    # Estimate with the level's table and with unit layers, fit, and estimate with the fit
    fit_command = (f"{sys.executable} {Path(__file__).resolve()} --fit-only --level {args.level} --odb {odb} "
                   f"--spef {spef} --routed-odb {routed} --out {out}")
    estimate_settings = settings | {
        "COMPARE_OUT": out / "estimate",
        "COMPARE_FLOW_TABLE": ROOT / "flow" / args.level / "wire_rc.tcl",
        "COMPARE_LAYERS": " ".join(setting["layers"]),
        "COMPARE_VIAS": " ".join(setting["vias"]),
        "COMPARE_PLACEMENT_LAYERS": setting["placement_layers"],
        "COMPARE_FIT_COMMAND": fit_command,
        "COMPARE_FIT_TABLE": out / "fitted_wire_rc.tcl",
    }
    if setting["source"] == "replay":
        replay_input = need(odb.parent / setting["replay_input"], "stage input")
        session(args.level, "replay", replay_input, out / "replay" / odb.name, out / "estimate.log",
                estimate_settings | {"COMPARE_LEVEL_SCRIPT": ROOT / "flow" / args.level / "global_route.tcl",
                                     "FLOW_DIR": ROOT / "flow" / args.level, "CORNERS": "slow fast"})
    else:
        session(args.level, "reroute", odb, out / "estimate.list", out / "estimate.log",
                estimate_settings | {"SCAN_FREE": 0, "ROUTE_ITERATIONS": 30})
    compare(args.level, out)


if __name__ == "__main__":
    main()
