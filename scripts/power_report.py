#!/usr/bin/env python3
"""Power report by tree level, gate, register group and unit"""

import argparse
import json
import re
import shutil
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_flat_timing import SESSION  # noqa: E402
from check_tally import Tally  # noqa: E402
from power_split import bench_command, bench_scope, cell_models, run, write_changed, DUMP, LIBRARIES  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
NAME = "power report"
RUNNING = []


class Stop(Exception):
    pass


# Build the bench around both final netlists and run the workload, or keep an earlier run's activity
def simulate(arguments, design, out):
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    source = Path(arguments.bench_root).resolve()
    work = out / "simulation"
    work.mkdir(parents=True, exist_ok=True)
    saif = work / "workload.saif"
    kept = work / "design.saif"
    log = work / "workload.log"
    bench_files = [source / name for name in bench["files"]]
    missing = [str(path) for path in bench_files if not path.is_file()]
    if missing:
        raise Stop(f"missing bench files: {' '.join(missing)}")
    netlists = [Path(arguments.top_netlist), Path(arguments.block_netlist)]
    newest = max(path.stat().st_mtime for path in bench_files + netlists)
    if kept.is_file() and log.is_file() and kept.stat().st_mtime > newest and re.search(
            r"^BENCH PASS", log.read_text(), re.M):
        print(f"{NAME}: activity newer than the netlists and the bench, kept ({kept})")
        return kept, log

    # Compile the bench
    models = cell_models(work)
    dump = work / "power_dump.sv"
    write_changed(dump, DUMP.replace("@SAIF@", str(saif)).replace("@SCOPE@", f"{bench['top']}.dut"))
    binary = work / "obj" / "bench"
    command = bench_command(work / "obj", arguments.threads, bench, [*bench_files, dump, *netlists, *models])
    inputs = bench_files + netlists + models + [dump]
    if binary.is_file() and binary.stat().st_mtime > max(path.stat().st_mtime for path in inputs):
        print(f"{NAME}: bench newer than every source, kept ({binary})")
    else:
        print(f"{NAME}: building the bench around the final netlists", flush=True)
        code = run(command, work / "build.log", source, arguments.timeout)
        if code != 0 or not binary.is_file():
            raise Stop(f"the bench did not build (verilator code {code}, log {work / 'build.log'})")

    # Run the workload
    saif.unlink(missing_ok=True)
    kept.unlink(missing_ok=True)
    plusargs = arguments.workload.split() + [f"+period_ns={period}"]
    print(f"{NAME}: running {' '.join(plusargs)}", flush=True)
    code = run([str(binary), *plusargs], log, source, arguments.timeout)
    text = log.read_text()
    if code != 0 or not re.search(r"^BENCH PASS", text, re.M) or "BENCH FAIL" in text:
        raise Stop(f"the workload failed on the final netlists (code {code}, log {log})")
    if not saif.is_file() or saif.stat().st_size == 0:
        raise Stop(f"the workload wrote no activity ({saif})")
    bench_scope(saif, bench["top"], kept)
    saif.unlink()
    return kept, log


# Dump every leaf cell's power and every driver's activity and load, at typical under the workload
# A cell's switching power is that of the nets it drives, so a clock buffer's figure is its net's.
DUMP_SESSION = r"""
read_saif -scope @SAIF_SCOPE@ @SAIF@
report_activity_annotation
set scene [sta::cmd_scene]
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set dump [open @DUMP@ w]

# Write one driver's activity and load
proc driver_line {dump kind name object net scene} {
  set activity [get_property $object activity]
  set pin_cap 0
  set wire_cap 0
  if {[llength $net] > 0 && $net ne "NULL"} {
    set pin_cap [$net pin_capacitance $scene max]
    set wire_cap [$net wire_capacitance $scene max]
  }
  puts $dump [join [list $kind $name [lindex $activity 0] [lindex $activity 1] $pin_cap $wire_cap] "\t"]
}

# Dump cells and their output pins
set leaves 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr leaves
  set name [get_full_name $cell]
  set master [get_property [get_property $cell liberty_cell] name]
  lassign [sta::instance_power $cell $scene] internal switching leakage
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  set clock 0
  foreach pin $outputs {
    if {[sta::is_clock $pin]} {
      set clock 1
    }
  }
  puts $dump [join [list cell $name $master [dict exists $registers $name] $clock $internal $switching $leakage] "\t"]
  foreach pin $outputs {
    driver_line $dump pin [get_full_name $pin] $pin [get_nets -quiet -of_objects $pin] $scene
  }
}

# Dump the top's input ports and the partitions' input pins, with the net each one drives
foreach port [get_ports -quiet *] {
  if {[get_property $port direction] eq "input"} {
    driver_line $dump port [get_full_name $port] $port [get_nets -quiet [get_full_name $port]] $scene
  }
}
foreach instance {@INSTANCES@} {
  foreach pin [get_pins -quiet $instance/*] {
    if {[get_property $pin direction] eq "input"} {
      set inside [get_nets -quiet "$instance/[string map {[ \\[ ] \\]} [get_name $pin]]"]
      driver_line $dump hpin [get_full_name $pin] $pin $inside $scene
    }
  }
}
set design [sta::design_power $scene]
foreach group {total registers logic clock SRAMs} index {0 4 8 12 16} {
  puts $dump [join [list design $group [lindex $design [expr {$index + 3}]]] "\t"]
}
close $dump
puts "leaf instances $leaves"
puts "session done"
"""

# Trial changes on the same session: each swaps cells, weighs the block and swaps them back
TRIAL_SESSION = r"""
read_saif -scope @SAIF_SCOPE@ @SAIF@
set scene [sta::cmd_scene]
set result [open @RESULT@ w]

# Weigh the block and read the worst slew at register clock pins at typical
proc weigh {result name scene} {
  set design [sta::design_power $scene]
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [all_registers -edge_triggered -cells] -filter "is_clock"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  puts $result [join [list trial $name [lindex $design 3] [lindex $design 15] $worst] "\t"]
  flush $result
  puts "trial $name [lindex $design 3]"
}

weigh $result baseline $scene
set handle [open @TRIALS@ r]
set trials [dict create]
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] trial cell master
  dict lappend trials $trial [list $cell $master]
}
close $handle

# Worst slew at the pins that a cell drives
proc driven_slew {cell} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -of_objects $cell \
      -filter "direction == output"]] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

dict for {trial swaps} $trials {
  set old {}
  set sized {}
  foreach swap $swaps {
    lassign $swap name master
    set cell [get_cells $name]
    lappend old [list $cell [get_property [get_property $cell liberty_cell] name]]
    if {[string match "@*" $master]} {
      lappend sized $cell
      set ladder [lrange [split [string range $master 1 end] ,] 1 end]
      set master [lindex [split [string range $master 1 end] ,] 0]
    }
    replace_cell $cell $master
  }

  # Size each listed cell up its ladder until the pins it drives meet the slew limit
  if {[llength $sized] > 0} {
    foreach step $ladder {
      set over {}
      foreach cell $sized {
        if {[driven_slew $cell] > @LEAF_SLEW@} {
          lappend over $cell
        }
      }
      foreach cell $over {
        replace_cell $cell $step
      }
    }
    set counts [dict create]
    foreach cell $sized {
      dict incr counts [get_property [get_property $cell liberty_cell] name]
    }
    puts $result [join [list cells $trial $counts] "\t"]
  }
  weigh $result $trial $scene
  foreach pair $old {
    replace_cell {*}$pair
  }
}
close $result
puts "session done"
"""

# Worst setup slack at the output of every cell that is not the smallest of its kind, at slow
SLACK_SESSION = r"""
set dump [open @DUMP@ w]
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set master [get_property [get_property $cell liberty_cell] name]
  if {![regexp {_([2-9]|1[0-9])$} $master]} {
    continue
  }
  set worst ""
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  puts $dump [join [list slack [get_full_name $cell] $master $worst] "\t"]
}
close $dump
puts "session done"
"""

VOLTAGE = 1.20
SLOW_LIBRARIES = ["sg13g2_stdcell_slow_1p08V_125C.lib", "RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"]
BANK = "RM_IHPSG13_*"
FLOW_PREFIXES = [
    ("clock tree", r"(clkbuf|clkload|delaybuf|bank_clock|memory_clock|clock_split|gate_balance|clknet)"),
    ("hold", r"(hold|eco_hold)\d*"),
    ("ports", r"(input|output)\d+"),
    ("spares", r"spare_"),
    ("antenna", r"(ANTENNA|partition_diode)"),
    ("scan", r"scan_lockup"),
    ("repair", r"(place|wire|fanout|rebuffer|split|load_slew|max_cap|max_length|eco_round|eco_drive|eco_size"
               r"|spine_port)"),
]
# Flops keep their RTL names with a bit index and a $_DFF... suffix
REGISTER_NAME = re.compile(r"^(?P<group>.*?)(?P<index>(\[\d+\])*)\$_[A-Z]+_[A-Z0-9]+_$")


# Liberty cells with their pins, functions and kinds
def read_liberty(path):
    cells = {}
    stack = []
    cell = pin = None
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    group = re.compile(r"^\s*(\w+)\s*\((.*?)\)\s*\{")
    with open(path) as source:
        for line in source:
            rest = line
            opened = group.match(line)
            if opened:
                kind, name = opened.group(1), opened.group(2).strip().strip('"')
                stack.append(kind)
                rest = line[opened.end():]
                if kind == "cell":
                    cell = cells.setdefault(name, {"pins": {}, "kind": "logic", "dont_use": False})
                elif kind in ("pin", "bus") and cell is not None and stack.count("pin") + stack.count("bus") == 1:
                    pin = cell["pins"].setdefault(re.sub(r"\[.*\]$", "", name), {})
                elif kind in ("ff", "latch") and cell is not None and cell["kind"] == "logic":
                    cell["kind"] = kind
            else:
                match = attribute.match(line)
                if match and cell is not None:
                    key, value = match.group(1), match.group(2).strip()
                    if stack and stack[-1] in ("pin", "bus") and pin is not None:
                        pin.setdefault(key, value)
                    elif stack and stack[-1] == "cell":
                        if key == "clock_gating_integrated_cell":
                            cell["kind"] = "gate"
                        elif key == "dont_use" and value == "true":
                            cell["dont_use"] = True
            for character in rest:
                if character == "{":
                    stack.append("other")
                elif character == "}" and stack:
                    kind = stack.pop()
                    if kind == "cell":
                        cell = None
                    elif kind in ("pin", "bus") and stack.count("pin") + stack.count("bus") == 0:
                        pin = None
    if not cells:
        raise Stop(f"no cell read from {path}")
    return cells


# Boolean function of a Liberty expression, over truth tables held as integers
# The callable takes the pins' tables and the table of all ones.
def liberty_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*&+|^()01']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ValueError(text)
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            node = lambda values, full: full ^ inner(values, full)  # noqa: E731
        elif token == "(":
            node = either()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            node = (lambda one: lambda values, full: full if one else 0)(token == "1")
        else:
            node = (lambda name: lambda values, full: values[name])(token)
        while peek() == "'":
            take()
            node = (lambda inner: lambda values, full: full ^ inner(values, full))(node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = (lambda a, b: lambda values, full: a(values, full) ^ b(values, full))(node, primary())
        return node

    def both():
        node = exclusive()
        while peek() in ("*", "&"):
            take()
            node = (lambda a, b: lambda values, full: a(values, full) & b(values, full))(node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = (lambda a, b: lambda values, full: a(values, full) | b(values, full))(node, both())
        return node

    result = either()
    if position != len(tokens):
        raise ValueError(text)
    return result


# Structural netlist of one module: ports, and each instance's cell and pin connections
def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    token = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[().,{}:\[\];=]")
    tokens = [word[1:] if word.startswith("\\") else word for word in token.findall(text)]
    ports = {}
    instances = {}
    position = 0
    count = len(tokens)
    module = None
    while position < count:
        word = tokens[position]
        if word == "module":
            module = tokens[position + 1]
            position = tokens.index(";", position) + 1
        elif word in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            statement = tokens[position + 1:end]
            width = None
            if statement and statement[0] == "[":
                width = (int(statement[1]), int(statement[3]))
                statement = statement[5:]
            for name in [item for item in statement if item != ","]:
                if word == "wire":
                    continue
                if width:
                    low, high = min(width), max(width)
                    for bit in range(low, high + 1):
                        ports[f"{name}[{bit}]"] = word
                else:
                    ports[name] = word
            position = end + 1
        elif word == "endmodule":
            position += 1
        elif word == "assign":
            raise Stop(f"unexpected assign statement in {path}")
        else:
            cell, name = word, tokens[position + 1]
            if tokens[position + 2] != "(":
                raise Stop(f"unparsed statement near {cell} {name} in {path}")
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise Stop(f"unparsed connection of {name} in {path}: {tokens[position]}")
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == "{":
                    nets = []
                    position += 1
                    while tokens[position] != "}":
                        if tokens[position] != ",":
                            nets.append(tokens[position])
                        position += 1
                    position += 1
                    pins[pin] = nets
                elif tokens[position] == ")":
                    pins[pin] = []
                else:
                    pins[pin] = [tokens[position]]
                    position += 1
                if tokens[position] != ")":
                    raise Stop(f"unparsed connection {name}.{pin} in {path}")
                position += 1
            if tokens[position + 1] != ";":
                raise Stop(f"unparsed end of {name} in {path}")
            position += 2
            instances[name] = (cell, pins)
    if module is None or not instances:
        raise Stop(f"no module read from {path}")
    return module, ports, instances


# One level's connectivity: drivers and loads of every net, with pin kinds from Liberty
class Level:
    def __init__(self, path, cells, blocks):
        self.module, self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("", name)
            else:
                self.loads[name].append(("", name))
        unknown = set()
        for name, (cell, pins) in self.instances.items():
            if cell in blocks:
                directions = blocks[cell]
            elif cell in cells:
                directions = {pin: data.get("direction", "input") for pin, data in cells[cell]["pins"].items()}
            else:
                unknown.add(cell)
                continue
            for pin, nets in pins.items():
                for bit, net in enumerate(reversed(nets)):
                    label = pin if len(nets) == 1 and cell not in blocks else f"{pin}[{bit}]"
                    if cell in blocks and len(nets) == 1 and f"{pin}[0]" not in directions:
                        label = pin
                    direction = directions.get(label, directions.get(pin, "input"))
                    if direction == "output":
                        self.driver[net] = (name, label)
                    else:
                        self.loads[net].append((name, label))
        if unknown:
            raise Stop(f"cells without a Liberty view in {path}: {' '.join(sorted(unknown))}")

    def cell(self, name):
        return self.instances[name][0]

    def kind(self, name):
        cell = self.cell(name)
        return self.cells[cell]["kind"] if cell in self.cells else "block"

    def net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def function(self, name):
        cell = self.cells.get(self.cell(name))
        outputs = [data for data in cell["pins"].values() if data.get("direction") == "output"] if cell else []
        return outputs[0].get("function") if len(outputs) == 1 else None

    # A buffer or an inverter: one input, one output, function A or !A
    def repeater(self, name):
        function = (self.function(name) or "").replace(" ", "")
        if function == "A":
            return "buffer"
        if function in ("!A", "!(A)", "(!A)"):
            return "inverter"
        return None

    def output_net(self, name):
        cell = self.cells.get(self.cell(name))
        for pin, data in (cell["pins"].items() if cell else []):
            if data.get("direction") == "output":
                return self.net(name, pin)
        return None

    def clock_pin(self, name, pin):
        cell = self.cells.get(self.cell(name))
        if cell is None:
            return False
        if cell["kind"] == "gate":
            return pin == "CLK"
        if re.match(BANK.replace("*", ".*"), self.cell(name)):
            return pin == "A_CLK"
        return cell["pins"].get(pin, {}).get("clock") == "true"


def unit_of(name, depth):
    if re.match(r"^_\d+_$", name):
        return None
    scopes = name.split(".")[:-1]
    instances = [re.sub(r"\[\d+\]", "", scope) for scope in scopes if scope.startswith("u_")]
    if not instances:
        return None
    return ".".join(instances[:depth])


def flow_kind(name):
    for kind, pattern in FLOW_PREFIXES:
        if re.match(pattern, name):
            return kind
    return None


def register_group(name):
    match = REGISTER_NAME.match(name)
    return match.group("group") if match else name



# Run one OpenSTA session, or keep its output when it is newer than every input and its script
def session(name, script, output, inputs, out):
    tcl = out / f"{name}.tcl"
    write_changed(tcl, script)
    log = out / f"{name}.log"
    finished = log.is_file() and "session done" in log.read_text()
    if finished and output.is_file() and output.stat().st_mtime > max(Path(path).stat().st_mtime
                                                                      for path in [*inputs, tcl]):
        print(f"{NAME}: {name} output newer than its inputs, kept ({output})")
        return None
    output.unlink(missing_ok=True)
    print(f"{NAME}: {name} session started", flush=True)
    process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit", str(tcl)], cwd=out, stdout=open(log, "w"),
                               stderr=subprocess.STDOUT)
    RUNNING.append(process)
    return process


def finish_session(name, process, output, out, timeout):
    if process is not None:
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            raise Stop(f"the {name} session timed out after {timeout} s")
        log = (out / f"{name}.log").read_text()
        if code != 0 or "session done" not in log:
            errors = [line for line in log.splitlines() if line.startswith("Error")]
            raise Stop(f"the {name} session stopped ({' '.join(errors[:3]) or code}, log {out / (name + '.log')})")
        print(f"{NAME}: {name} session done", flush=True)
    if not output.is_file():
        raise Stop(f"the {name} session wrote no {output}")


def number(text, line):
    try:
        return float(text)
    except ValueError:
        raise Stop(f"unparsed line in the dump: {line.strip()}")


# Cells' power and drivers' activity and load from the typical session
def read_dump(path):
    cells, drivers, design = {}, {}, {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cell" and len(fields) == 8:
                cells[fields[1]] = {"master": fields[2], "register": fields[3] == "1", "clock": fields[4] == "1",
                                    "internal": number(fields[5], line), "switching": number(fields[6], line),
                                    "leakage": number(fields[7], line)}
            elif fields[0] in ("pin", "port", "hpin") and len(fields) == 6:
                # Hold capacitance in pF, as Liberty gives it
                drivers[fields[1]] = {"density": number(fields[2], line), "duty": number(fields[3], line),
                                      "pin_cap": number(fields[4], line) * 1e12,
                                      "wire_cap": number(fields[5], line) * 1e12}
            elif fields[0] == "design" and len(fields) == 3:
                design[fields[1]] = number(fields[2], line)
            else:
                raise Stop(f"unparsed line in {path}: {line.strip()}")
    if not cells or "total" not in design:
        raise Stop(f"no cells or no design total in {path}")
    return cells, drivers, design


def split_group(data):
    if re.match(BANK.replace("*", ".*"), data["master"]):
        return "SRAMs"
    if data["clock"]:
        return "clock"
    return "registers" if data["register"] else "logic"


def total(data):
    return data["internal"] + data["switching"] + data["leakage"]


# One level's view through one instance of it in the flat session
class View:
    def __init__(self, level, prefix, dump_cells, drivers, blocks=None):
        self.level = level
        self.prefix = prefix
        self.dump_cells = dump_cells
        self.drivers = drivers
        self.blocks = blocks or {}

    def power(self, name):
        key = self.prefix + name
        if key not in self.dump_cells:
            raise Stop(f"cell {key} of the netlist is missing from the power dump")
        return self.dump_cells[key]

    # Activity and load of a net, from its driver
    def net(self, net):
        driver = self.level.driver.get(net)
        if driver is None:
            return None
        name, pin = driver
        if name == "":
            key = self.prefix.rstrip("/") + "/" + pin if self.prefix else pin
        elif self.level.kind(name) == "block":
            # Read a partition's output from the cell that drives it inside the partition
            block = self.blocks.get(self.level.cell(name))
            inside = block.driver.get(pin) if block else None
            if inside is None or inside[0] == "":
                return None
            key = f"{self.prefix}{name}/{inside[0]}/{inside[1]}"
        else:
            key = f"{self.prefix}{name}/{pin}"
        return self.drivers.get(key)

    def duty(self, net):
        data = self.net(net)
        return None if data is None else data["duty"]

    def toggles(self, net, period):
        data = self.net(net)
        return None if data is None else data["density"] * period * 1e-9


def input_cap(level, name, pin):
    data = level.cells.get(level.cell(name), {}).get("pins", {}).get(re.sub(r"\[\d+\]$", "", pin), {})
    try:
        return float(data.get("capacitance", 0.0))
    except ValueError:
        return 0.0


# Walk each clock tree from its port: buffers by depth, gates, and the clock pins behind them
# Depth counts buffers and inverters from the port; a gate takes no level and is listed apart.
def walk_trees(level, roots):
    buffers, gates, nets = {}, {}, {}
    registers, banks, dummies, others, blocks = {}, {}, {}, [], []
    for root in roots:
        queue = [(root, 0, None)]
        while queue:
            net, depth, gate = queue.pop()
            if net in nets:
                continue
            loads = Counter()
            for name, pin in level.loads.get(net, []):
                if name == "":
                    loads["ports"] += 1
                    others.append((root, net, f"port {pin}"))
                    continue
                kind = level.kind(name)
                capacity = input_cap(level, name, pin)
                if kind == "block":
                    blocks.append((root, net, f"{name}/{pin}"))
                    loads["partition pins"] += 0.0
                elif kind == "gate" and pin == "CLK":
                    gates[name] = {"root": root, "depth": depth, "parent": gate, "net": net}
                    loads["gate clock pins"] += capacity
                    output = level.output_net(name)
                    if output:
                        queue.append((output, depth, name))
                elif kind in ("ff", "latch") and level.clock_pin(name, pin):
                    registers[name] = {"root": root, "gate": gate, "net": net, "depth": depth}
                    loads["register clock pins"] += capacity
                elif re.match(BANK.replace("*", ".*"), level.cell(name)) and pin == "A_CLK":
                    banks[name] = {"root": root, "gate": gate, "net": net, "depth": depth}
                    loads["SRAM clock pins"] += capacity
                elif level.repeater(name):
                    output = level.output_net(name)
                    if output is None or not level.loads.get(output):
                        dummies[name] = {"root": root, "net": net, "depth": depth}
                        loads["dummy loads"] += capacity
                    else:
                        buffers[name] = {"root": root, "depth": depth + 1, "gate": gate, "input": net,
                                         "output": output}
                        loads["buffer inputs"] += capacity
                        queue.append((output, depth + 1, gate))
                else:
                    others.append((root, net, f"{name}/{pin}"))
                    loads["other pins"] += capacity
            nets[net] = {"root": root, "depth": depth, "gate": gate, "loads": loads,
                         "blocks": [f"{name}/{pin}" for name, pin in level.loads.get(net, [])
                                    if name and level.kind(name) == "block"]}
    return {"buffers": buffers, "gates": gates, "nets": nets, "registers": registers, "banks": banks,
            "dummies": dummies, "others": others, "blocks": blocks}


# Everything below each clock net: the units of the clock pins it reaches
def clock_reach(level, tree, unit):
    below = {}

    def reach(net):
        if net in below:
            return below[net]
        below[net] = set()
        found = set()
        for name, pin in level.loads.get(net, []):
            if name and level.kind(name) == "block":
                found.add("partitions")
            elif name in tree["registers"] or name in tree["banks"]:
                found.add(unit(name))
            elif name in tree["gates"]:
                found.add(unit(name))
                output = level.output_net(name)
                if output:
                    found |= reach(output)
            elif name in tree["buffers"]:
                found |= reach(tree["buffers"][name]["output"])
            elif name in tree["dummies"]:
                continue
        below[net] = found
        return found

    for net in tree["nets"]:
        reach(net)
    return below


# The units that each net's logic serves: flops' data pins, gates' enables, SRAM inputs and ports
def logic_reach(level, unit):
    below = {}
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 200000))

    def reach(net):
        if net in below:
            return below[net]
        below[net] = frozenset()
        found = set()
        for name, pin in level.loads.get(net, []):
            if name == "":
                found.add("ports")
                continue
            kind = level.kind(name)
            if kind == "block":
                found.add("partitions")
            elif kind in ("ff", "latch"):
                if pin not in ("SCD", "SCE") and not level.clock_pin(name, pin):
                    found.add(unit(name))
            elif kind == "gate":
                if pin == "GATE":
                    found.add(unit(name))
            elif re.match(BANK.replace("*", ".*"), level.cell(name)):
                found.add(unit(name))
            else:
                for output in [level.net(name, port) for port, data in
                               level.cells[level.cell(name)]["pins"].items() if data.get("direction") == "output"]:
                    if output:
                        found |= reach(output)
        below[net] = frozenset(found)
        return below[net]

    return reach


# Name of a cell's unit at two levels of hierarchy, or the module for its own registers
def named_unit(level, name):
    found = unit_of(name, 2)
    if found:
        return found
    if REGISTER_NAME.match(name) or REGISTER_NAME.match(re.sub(r"_\d+$", "", name)):
        return level.module
    return None


# Select of a flop that holds through its own data logic
# The data pin's cone is cut at growing depth. A net of the cone that does not depend on the flop's
# own output is a select when, at one of its values, the data pin equals that output whatever the
# other inputs do. Inputs that never toggle under the workload count as constants. Of several
# selects the one with the lowest load duty is kept, since each bounds the load rate from above.
def feedback_select(level, view, flop):
    def source(net):
        seen = 0
        while net in level.driver and seen < 50:
            name, pin = level.driver[net]
            if name == "" or level.repeater(name) != "buffer":
                return net
            nets = level.instances[name][1].get("A", [])
            if len(nets) != 1:
                return net
            net = nets[0]
            seen += 1
        return net

    q_net = level.net(flop, "Q")
    d_net = level.net(flop, "D")
    if q_net is None or d_net is None:
        return None
    q_net = source(q_net)
    # Distance of each net of the cone from the data pin, through logic cells only
    def inputs_of(net):
        driver = level.driver.get(net)
        if driver is None or driver[0] == "" or level.kind(driver[0]) != "logic" or \
                level.function(driver[0]) is None:
            return None
        name = driver[0]
        pins = level.cells[level.cell(name)]["pins"]
        return name, {pin: source(nets[0]) for pin, nets in level.instances[name][1].items()
                      if len(nets) == 1 and pins.get(pin, {}).get("direction") == "input"}

    start = source(d_net)
    distance = {start: 0}
    frontier = [start]
    for step in range(1, 5):
        following = []
        for net in frontier:
            found = inputs_of(net)
            for child in (found[1].values() if found else []):
                if child not in distance:
                    distance[child] = step
                    following.append(child)
        frontier = following

    for depth in range(1, 5):
        leaves = []
        nodes = {}

        # Expand every net nearer than the cut, so that each net is one node of the cone
        def expand(net):
            if net in nodes:
                return nodes[net]
            found = inputs_of(net) if distance.get(net, 99) < depth else None
            if found is None:
                if net not in leaves:
                    leaves.append(net)
                nodes[net] = ("leaf", net)
            else:
                name, pins = found
                nodes[net] = ("cell", liberty_function(level.function(name)),
                              {pin: expand(child) for pin, child in pins.items()}, net)
            return nodes[net]

        try:
            tree = expand(start)
        except ValueError:
            return None
        if len(leaves) > 14:
            return None
        if q_net not in leaves:
            continue
        width = 1 << len(leaves)
        full = (1 << width) - 1
        tables = {}
        for index, net in enumerate(leaves):
            pattern = 0
            for row in range(width):
                if row >> index & 1:
                    pattern |= 1 << row
            toggles = view.toggles(net, 1.0)
            duty = view.duty(net)
            if net != q_net and toggles == 0.0 and duty is not None:
                pattern = full if duty > 0.5 else 0
            tables[net] = pattern
        q_table = tables[q_net]
        shift = 1 << leaves.index(q_net)

        def evaluate(node):
            if node[0] == "leaf" or node[3] in tables:
                return tables[node[-1] if node[0] == "cell" else node[1]]
            value = node[1]({pin: evaluate(child) for pin, child in node[2].items()}, full)
            tables[node[3]] = value
            return value

        data = evaluate(tree)
        hold = full ^ (data ^ q_table)
        if hold == full:
            return None
        candidates = []
        for net, table in tables.items():
            if net in (q_net, source(d_net)) or table in (0, full):
                continue
            if (table & ~q_table & full) != (table & q_table) >> shift:
                continue
            for value, rows in ((0, full ^ table), (1, table)):
                if rows & ~hold & full == 0:
                    duty = view.duty(net)
                    if duty is not None:
                        candidates.append((duty if value == 0 else 1.0 - duty, net, value))
        if candidates:
            rate, net, value = min(candidates)
            return {"rate": rate, "select": net, "hold_value": value, "depth": depth,
                    "candidates": len(candidates)}
    return None

def mean(values):
    values = list(values)
    return sum(values) / len(values) if values else 0.0


def milli(watts):
    return watts * 1e3


# Wildcard generate indices, to fold repeated instances into one row
def folded(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def cells_text(counter):
    return " ".join(f"{cell.replace('sg13g2_', '')}x{count}" for cell, count in sorted(counter.items()))


# Figures of one level, averaged over its instances in the flat session
def analyze_level(label, level, views, roots, periods):
    tree = walk_trees(level, roots)
    print(f"{NAME}: {label}: {len(tree['buffers'])} clock buffers, {len(tree['gates'])} gates, "
          f"{len(tree['registers'])} register clock pins, {len(tree['banks'])} SRAM clock pins", flush=True)

    def power_of(name):
        return {part: mean(view.power(name)[part] for view in views) for part in ("internal", "switching", "leakage")}

    # Sum the tree by root and depth, gates and dummy loads apart
    rows = {}
    for group, members in (("buffers", tree["buffers"]), ("gates", tree["gates"]), ("dummy loads", tree["dummies"])):
        for name, data in members.items():
            depth = data["depth"]
            kind = group
            if group == "buffers":
                if name.startswith("delaybuf"):
                    kind = "delay buffers"
                elif re.match(r"(bank_clock|memory_clock)", name):
                    kind = "SRAM branch"
                elif data["gate"]:
                    kind = "gated buffers"
            key = (data["root"], depth, kind)
            row = rows.setdefault(key, {"root": data["root"], "level": depth, "kind": kind, "count": 0,
                                        "cells": Counter(), "input_cap_ff": 0.0, "wire_cap_ff": 0.0,
                                        "driven_pin_cap_ff": 0.0, "internal_mw": 0.0, "switching_mw": 0.0,
                                        "leakage_mw": 0.0})
            row["count"] += 1
            row["cells"][level.cell(name)] += 1
            row["input_cap_ff"] += input_cap(level, name, "CLK" if kind == "gates" else "A") * 1e3
            output = level.output_net(name) if group != "dummy loads" else None
            if output:
                loads = mean(view.net(output)["wire_cap"] for view in views)
                pins = mean(view.net(output)["pin_cap"] for view in views)
                row["wire_cap_ff"] += loads * 1e3
                row["driven_pin_cap_ff"] += pins * 1e3
            power = power_of(name)
            row["internal_mw"] += milli(power["internal"])
            row["switching_mw"] += milli(power["switching"])
            row["leakage_mw"] += milli(power["leakage"])
    tree_rows = []
    for key in sorted(rows, key=lambda key: (key[0] != roots[0], key[0], key[1], key[2])):
        row = rows[key]
        row["cells"] = cells_text(row["cells"])
        row["total_mw"] = row["internal_mw"] + row["switching_mw"] + row["leakage_mw"]
        tree_rows.append(row)

    # Split each clock net's switching power by the capacitance of what it drives
    loads_split = {}
    for net, data in tree["nets"].items():
        driver = level.driver.get(net)
        if driver is None or driver[0] == "":
            continue
        switching = mean(view.power(driver[0])["switching"] for view in views)
        wire = mean(view.net(net)["wire_cap"] for view in views)
        parts = dict(data["loads"])
        for pin in data["blocks"]:
            inside = [view.drivers.get(f"{view.prefix}{pin}") for view in views]
            parts["partition pins"] = parts.get("partition pins", 0.0) + mean(
                item["pin_cap"] + item["wire_cap"] for item in inside if item)
        parts["wire"] = wire
        capacity = sum(parts.values())
        share = loads_split.setdefault(data["root"], Counter())
        for part, value in parts.items():
            if capacity > 0:
                share[part] += milli(switching) * value / capacity
    leaf_load = {root: {part: round(value, 4) for part, value in sorted(shares.items())}
                 for root, shares in loads_split.items()}

    # Name every cell's unit
    def unit(name):
        return named_unit(level, name) or (f"flow buffers: {flow_kind(name)}" if flow_kind(name) else "unnamed")

    reach_clock = clock_reach(level, tree, unit)
    reach_logic = logic_reach(level, unit)

    def joined(units, what):
        units = {item for item in units if item}
        if len(units) == 1:
            return next(iter(units))
        tops = {item.split(".")[0] for item in units}
        if len(tops) == 1:
            return f"{next(iter(tops))}.(shared {what})"
        return f"shared {what}" if units else f"unconnected {what}"

    units = {}
    for name in level.instances:
        if level.kind(name) == "block":
            continue
        if name in tree["buffers"]:
            units[name] = joined(reach_clock.get(tree["buffers"][name]["output"], set()), "clock")
        elif name in tree["dummies"]:
            units[name] = joined(reach_clock.get(tree["dummies"][name]["net"], set()), "clock")
        elif flow_kind(name):
            units[name] = f"flow buffers: {flow_kind(name)}"
        elif named_unit(level, name):
            units[name] = named_unit(level, name)
        else:
            output = level.output_net(name)
            units[name] = joined(reach_logic(output) if output else set(), "logic")
    by_unit = {1: {}, 2: {}}
    for name, found in units.items():
        group = split_group(views[0].power(name))
        value = milli(mean(total(view.power(name)) for view in views))
        for depth in (1, 2):
            key = found if depth == 2 or found.startswith("flow buffers") or found.startswith("shared") \
                or found.startswith("unconnected") else found.split(".")[0]
            row = by_unit[depth].setdefault(key, Counter())
            row[group] += value
            row["total"] += value
            row["cells"] += 1
    unit_rows = {depth: [dict(unit=key, **{part: round(value, 4) for part, value in row.items()})
                         for key, row in sorted(members.items(), key=lambda item: -item[1]["total"])]
                 for depth, members in by_unit.items()}

    # Gates with the flops behind them and their enable duty
    behind = defaultdict(list)
    for name, data in tree["registers"].items():
        if data["gate"]:
            behind[data["gate"]].append(name)
    gate_rows = []
    for name, data in sorted(tree["gates"].items()):
        enable = level.net(name, "GATE")
        duties = [view.duty(enable) for view in views]
        opens = [view.toggles(level.output_net(name), periods[data["root"]]) for view in views]
        flops = [flop for flop in behind[name] if level.kind(flop) == "ff"]
        groups = Counter(register_group(flop) for flop in flops)
        gate_rows.append({"gate": name, "unit": unit(name), "depth": data["depth"], "parent": data["parent"],
                          "flops": len(flops), "groups": dict(groups), "enable": enable,
                          "enable_duty": [None if duty is None else round(duty, 5) for duty in duties],
                          "clock_open_share": [None if value is None else round(value / 2, 5) for value in opens],
                          "power_mw": round(milli(mean(total(view.power(name)) for view in views)), 5)})
    gate_duty = {row["gate"]: row["enable_duty"] for row in gate_rows}

    # Register groups with their load rate and change rate
    groups = defaultdict(list)
    for name in level.instances:
        if level.kind(name) == "ff" and flow_kind(name) is None:
            groups[register_group(name)].append(name)
    group_rows = []
    for group, flops in sorted(groups.items()):
        rates = [[] for _ in views]
        methods = Counter()
        selects = Counter()
        changes = [[] for _ in views]
        gates = Counter()
        for flop in flops:
            gate = tree["registers"].get(flop, {}).get("gate")
            period = periods[tree["registers"][flop]["root"]] if flop in tree["registers"] else periods[roots[0]]
            q_net = level.net(flop, "Q")
            for index, view in enumerate(views):
                toggles = view.toggles(q_net, period) if q_net else None
                changes[index].append(min(1.0, toggles) if toggles is not None else 0.0)
            if gate:
                gates[gate] += 1
                methods["gate enable duty"] += 1
                for index in range(len(views)):
                    rates[index].append(gate_duty[gate][index] if gate_duty[gate][index] is not None else 1.0)
                continue
            found = feedback_select(level, views[0], flop)
            if found:
                methods["feedback select duty"] += 1
                selects[found["select"]] += 1
                for index, view in enumerate(views):
                    duty = view.duty(found["select"])
                    rate = 1.0 if duty is None else (duty if found["hold_value"] == 0 else 1.0 - duty)
                    rates[index].append(rate)
            else:
                methods["every cycle"] += 1
                for index in range(len(views)):
                    rates[index].append(1.0)
        load = [mean(values) for values in rates]
        change = [mean(values) for values in changes]
        gated = sum(gates.values())
        group_rows.append({"group": group, "unit": unit(flops[0]), "flops": len(flops), "gated_flops": gated,
                           "gates": len(gates), "method": ", ".join(f"{key} ({value})" for key, value in
                                                                    sorted(methods.items())),
                           "selects": dict(selects.most_common(4)),
                           "load_rate": round(mean(load), 5), "load_rate_range": [round(min(load), 5),
                                                                                  round(max(load), 5)],
                           "change_rate": round(mean(change), 5),
                           "register_internal_mw": round(milli(mean(sum(view.power(flop)["internal"]
                                                                        for flop in flops) for view in views)), 5),
                           "candidate": gated == 0 and len(flops) >= 8 and mean(load) < 0.5})
    ungated = Counter()
    for row in group_rows:
        if row["gated_flops"] < row["flops"]:
            ungated[row["group"]] = row["flops"] - row["gated_flops"]

    return {"label": label, "tree": tree, "tree_rows": tree_rows, "leaf_load": leaf_load, "units": unit_rows,
            "gates": gate_rows, "groups": group_rows, "ungated": dict(ungated), "views": views, "level": level,
            "unit_of": units}


# Clock pin power of a group's flops: their internal power and their share of the leaf nets' switching
def clock_pin_power(result, flops, view):
    level, tree = result["level"], result["tree"]
    value = 0.0
    for flop in flops:
        net = tree["registers"][flop]["net"]
        driver = level.driver.get(net)
        value += view.power(flop)["internal"]
        if driver and driver[0]:
            data = view.net(net)
            capacity = data["pin_cap"] + data["wire_cap"]
            share = input_cap(level, flop, "CLK") / capacity if capacity else 0.0
            value += view.power(driver[0])["switching"] * share
    return value


# Trial swaps of each level: leaf drivers, trunk, dummy loads, the registers' delay chain
def tree_trials(result, prefixes, sizes):
    level, tree = result["level"], result["tree"]
    swaps = defaultdict(list)
    for name, data in tree["buffers"].items():
        cell = level.cell(name)
        leaf = tree["nets"][data["output"]]["loads"].get("register clock pins", 0.0) > 0
        blocks = tree["nets"][data["output"]]["blocks"]
        if name.startswith("delaybuf"):
            trial, target = "delay buffers on buf_4", "sg13g2_buf_4"
        elif leaf:
            for prefix in prefixes:
                swaps["leaf drivers on buf_4"].append((prefix + name, "sg13g2_buf_4"))
                swaps["leaf drivers sized to the slew"].append((prefix + name, "@sg13g2_buf_2,sg13g2_buf_4,"
                                                                              f"{cell}"))
            continue
        elif blocks or data["depth"] == 1 or re.match(r"(bank_clock|memory_clock)", name):
            continue
        else:
            smaller = sizes.get(cell)
            if not smaller:
                continue
            trial, target = "trunk one size down", smaller
        for prefix in prefixes:
            swaps[trial].append((prefix + name, target))
    for name in tree["dummies"]:
        for prefix in prefixes:
            swaps["dummy loads on inv_1"].append((prefix + name, "sg13g2_inv_1"))
    return swaps


# Next smaller drive of each cell that has one, among the cells the flow may use
def smaller_sizes(cells):
    families = defaultdict(list)
    for cell, data in cells.items():
        match = re.match(r"^(sg13g2_\w+?)_(\d+)$", cell)
        if match and not data["dont_use"]:
            families[match.group(1)].append((int(match.group(2)), cell))
    sizes = {}
    for members in families.values():
        members.sort()
        for (_, smaller), (_, cell) in zip(members, members[1:]):
            sizes[cell] = smaller
    return sizes



# Fill a session script: the flat timing check's session with more commands ahead of its end
def flat_script(more, arguments, libraries, top_spef, block_spef, saif):
    return (SESSION.replace('puts "session done"\n', more)
            .replace("@LIBRARIES@", " ".join(libraries))
            .replace("@TOP_NETLIST@", arguments.top_netlist).replace("@BLOCK_NETLIST@", arguments.block_netlist)
            .replace("@TOP_SPEF@", top_spef).replace("@BLOCK_SPEF@", block_spef)
            .replace("@INSTANCES@", arguments.instances).replace("@TOP@", arguments.top)
            .replace("@SDC@", arguments.sdc).replace("@SAIF_SCOPE@", "spike_router_tb/dut")
            .replace("@SAIF@", str(saif)))


def table(headings, rows, formats):
    widths = [max(len(heading), *(len(format_cell(row[index], formats[index])) for row in rows))
              if rows else len(heading) for index, heading in enumerate(headings)]
    lines = ["  ".join(heading.rjust(width) if index else heading.ljust(width)
                       for index, (heading, width) in enumerate(zip(headings, widths)))]
    for row in rows:
        lines.append("  ".join(format_cell(value, formats[index]).rjust(widths[index]) if index else
                               format_cell(value, formats[index]).ljust(widths[index])
                               for index, value in enumerate(row)))
    return lines


def format_cell(value, style):
    if value is None:
        return "-"
    if style == "s":
        return str(value)
    return format(value, style)


def main():
    parser = argparse.ArgumentParser(description="power at typical under the workload by clock tree level, clock "
                                                 "gate, register group and unit, with the savings of each change")
    parser.add_argument("--design", default=str(ROOT / "designs/spike_router.json"))
    parser.add_argument("--bench-root", default=str(ROOT),
                        help="folder that holds the bench files and the vectors they read")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="typical SPEF of the top")
    parser.add_argument("--block-spef", required=True, help="typical SPEF of the partition")
    parser.add_argument("--top-slow-spef", required=True, help="slow SPEF of the top, for the slack of each cell")
    parser.add_argument("--block-slow-spef", required=True, help="slow SPEF of the partition")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--top", default="spike_router")
    parser.add_argument("--instances", default="u_link0 u_link1 u_link2 u_link3")
    parser.add_argument("--workload", default="+test=workload")
    parser.add_argument("--platform-lib", default=str(ROOT / "build/platform/ihp-sg13g2/lib"))
    parser.add_argument("--block-limit", type=float, default=50.0, help="release 1.4's block power in mW")
    parser.add_argument("--partition-limit", type=float, default=7.7, help="release 1.4's partition power in mW")
    parser.add_argument("--slack-floor", type=float, default=0.84,
                        help="slow-corner slack in ns that a cell sized down must keep")
    parser.add_argument("--slew-limit", type=float, default=0.150, help="register clock pin slew at typical in ns")
    # Release 1.3 reads 126 ps at typical where the slow corner reads about 190 ps, so the flow's
    # 0.2 ns target at slow is about 0.130 ns at typical
    parser.add_argument("--leaf-slew", type=float, default=0.130,
                        help="typical slew that a leaf driver sized down must meet at the pins it drives, in ns")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=7200)
    arguments = parser.parse_args()

    tally = Tally(NAME)
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Give the sessions absolute paths, since they run in the output folder
    for field in ("design", "bench_root", "top_netlist", "block_netlist", "top_spef", "block_spef", "top_slow_spef",
                  "block_slow_spef", "sdc", "platform_lib"):
        setattr(arguments, field, str(Path(getattr(arguments, field)).resolve()))

    # Check every input
    needed = {"design": arguments.design, "top netlist": arguments.top_netlist,
              "partition netlist": arguments.block_netlist, "top SPEF": arguments.top_spef,
              "partition SPEF": arguments.block_spef, "top slow SPEF": arguments.top_slow_spef,
              "partition slow SPEF": arguments.block_slow_spef, "constraints": arguments.sdc}
    for name in LIBRARIES + SLOW_LIBRARIES:
        needed[name] = str(Path(arguments.platform_lib) / name)
    missing = [f"{what} ({path})" for what, path in needed.items() if not Path(path).is_file()]
    missing += [f"tool {tool}" for tool in ("verilator", "sta") if shutil.which(tool) is None]
    if missing:
        tally.verdict(False, "missing " + ", ".join(missing))
        return tally.finish()
    design = json.loads(Path(arguments.design).read_text())
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    router = design["clocks"][0]["port"]
    instances = arguments.instances.split()

    try:
        # Read the libraries and both netlists
        cells = {}
        for name in LIBRARIES:
            cells.update(read_liberty(needed[name]))
        for name, data in cells.items():
            if re.match(BANK.replace("*", ".*"), name):
                data["kind"] = "bank"
        block_level = Level(arguments.block_netlist, cells, {})
        blocks = {block_level.module: {**block_level.ports}}
        top_level = Level(arguments.top_netlist, cells, blocks)
        print(f"{NAME}: netlists read, {len(block_level.instances)} partition and {len(top_level.instances)} "
              "top instances", flush=True)

        # Simulate the workload on the final netlists
        saif, workload_log = simulate(arguments, design, out)
        tally.verdict(True, f"the workload passes on the final netlists (log {workload_log})")

        # Weigh every cell at typical and find each cell's slack at slow, both at once
        typical = [needed[name] for name in LIBRARIES]
        slow = [needed[name] for name in SLOW_LIBRARIES]
        dump = out / "cells.tsv"
        slacks = out / "slacks.tsv"
        inputs = [arguments.top_netlist, arguments.block_netlist, arguments.top_spef, arguments.block_spef,
                  arguments.sdc, saif, *typical]
        dump_script = flat_script(DUMP_SESSION.replace("@DUMP@", str(dump)), arguments, typical,
                                  arguments.top_spef, arguments.block_spef, saif)
        slack_script = flat_script(SLACK_SESSION.replace("@DUMP@", str(slacks)), arguments, slow,
                                   arguments.top_slow_spef, arguments.block_slow_spef, saif)
        weigh = session("weigh", dump_script, dump, inputs, out)
        timing = session("slack", slack_script, slacks,
                         [arguments.top_netlist, arguments.block_netlist, arguments.top_slow_spef,
                          arguments.block_slow_spef, arguments.sdc, *slow], out)


        finish_session("weigh", weigh, dump, out, arguments.timeout)
        dump_cells, drivers, design_power = read_dump(dump)
        print(f"{NAME}: {len(dump_cells)} cells weighed, {milli(design_power['total']):.3f} mW in all", flush=True)

        # Hold the dump against both netlists
        leaf_count = sum(1 for name in top_level.instances if top_level.kind(name) != "block") + len(instances) * len(
            block_level.instances)
        tally.verdict(leaf_count == len(dump_cells),
                      f"{len(dump_cells)} cells weighed, {leaf_count} in the netlists")

        # Analyze both levels
        partition_views = [View(block_level, f"{instance}/", dump_cells, drivers) for instance in instances]
        top_view = View(top_level, "", dump_cells, drivers, {block_level.module: block_level})
        partition = analyze_level("partition", block_level, partition_views,
                                  [port for port in periods if port in block_level.ports], periods)
        top = analyze_level("top", top_level, [top_view], [port for port in periods if port in top_level.ports],
                            periods)
        results = {"partition": partition, "top": top}

        # Power of each level from the dump
        level_power = {"top": 0.0, **{instance: 0.0 for instance in instances}}
        for name, data in dump_cells.items():
            owner = name.split("/")[0] if "/" in name else "top"
            level_power[owner if owner in level_power else "top"] += total(data)
        block_mw = milli(sum(level_power.values()))
        partition_mw = {instance: milli(level_power[instance]) for instance in instances}
        top_mw = milli(level_power["top"])
        tally.verdict(abs(block_mw - milli(design_power["total"])) <= 0.01 * milli(design_power["total"]),
                      f"cells add up to {block_mw:.3f} mW against OpenSTA's total {milli(design_power['total']):.3f} mW")

        # Pick cells to size down on paths with slack at slow
        finish_session("slack", timing, slacks, out, arguments.timeout)
        sizes = smaller_sizes(cells)
        size_down = defaultdict(list)
        kept_back = Counter()
        with open(slacks) as source:
            for line in source:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or len(fields) != 4:
                    raise Stop(f"unparsed line in {slacks}: {line.strip()}")
                name, master, slack = fields[1], fields[2], fields[3]
                owner = "partitions" if name.split("/")[0] in instances else "top"
                local = name.split("/", 1)[1] if owner == "partitions" else name
                data = dump_cells.get(name)
                if data is None or data["clock"] or master not in sizes or split_group(data) == "SRAMs":
                    continue
                if flow_kind(local) in ("clock tree", "hold", "spares", "antenna", "scan"):
                    continue
                if slack == "" or float(slack) < arguments.slack_floor:
                    kept_back[owner] += 1
                    continue
                size_down[f"size down {owner}"].append((name, sizes[master]))

        # Trial swaps on the typical session
        trials = {}
        for key, result, prefixes in (("partitions", partition, [f"{instance}/" for instance in instances]),
                                      ("top", top, [""])):
            for trial, swaps in tree_trials(result, prefixes, sizes).items():
                trials[f"{trial} {key}"] = swaps
        trials.update(size_down)
        for key in ("partitions", "top"):
            trials[f"counted changes together {key}"] = [
                swap for trial in (f"leaf drivers sized to the slew {key}", f"trunk one size down {key}",
                                   f"dummy loads on inv_1 {key}", f"delay buffers on buf_4 {key}",
                                   f"size down {key}") for swap in trials.get(trial, [])]
        trial_list = out / "trials.tsv"
        write_changed(trial_list, "".join(f"{trial}\t{name}\t{master}\n" for trial, swaps in sorted(trials.items())
                                          for name, master in swaps))
        trial_out = out / "trials_result.tsv"
        trial_script = flat_script(TRIAL_SESSION.replace("@RESULT@", str(trial_out))
                                   .replace("@TRIALS@", str(trial_list))
                                   .replace("@LEAF_SLEW@", str(arguments.leaf_slew)),
                                   arguments, typical, arguments.top_spef, arguments.block_spef, saif)
        running = session("trials", trial_script, trial_out, inputs + [trial_list], out)
        finish_session("trials", running, trial_out, out, arguments.timeout)
        outcome = {}
        mixes = {}
        for line in trial_out.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "cells" and len(fields) == 3:
                mixes[fields[1]] = fields[2]
                continue
            if fields[0] != "trial" or len(fields) != 5:
                raise Stop(f"unparsed line in {trial_out}: {line}")
            outcome[fields[1]] = {"total_mw": milli(float(fields[2])), "clock_mw": milli(float(fields[3])),
                                  "worst_clock_slew_ns": float(fields[4])}
        missing_trials = [trial for trial in list(trials) + ["baseline"] if trial not in outcome]
        if missing_trials:
            raise Stop(f"trials without a result: {', '.join(missing_trials)}")
        baseline = outcome["baseline"]["total_mw"]
        tally.verdict(abs(baseline - milli(design_power["total"])) < 0.01,
                      f"the trial session's baseline {baseline:.3f} mW equals the weighing's")
    except (Stop, FileNotFoundError, ValueError, KeyError) as error:
        for process in RUNNING:
            if process.poll() is None:
                process.kill()
        tally.verdict(False, str(error))
        return tally.finish()

    # Savings of each change, block and per partition
    count = len(instances)
    savings = []

    def trial_saving(change, trial, basis):
        parts = {}
        for key in ("partitions", "top"):
            name = f"{trial} {key}"
            parts[key] = baseline - outcome[name]["total_mw"] if name in outcome else 0.0
        slews = [outcome[f"{trial} {key}"]["worst_clock_slew_ns"] for key in ("partitions", "top")
                 if f"{trial} {key}" in outcome]
        savings.append({"change": change, "trial": trial, "partition_mw": parts["partitions"] / count,
                        "top_mw": parts["top"], "block_mw": parts["partitions"] + parts["top"],
                        "worst_clock_slew_ns": max(slews) if slews else None, "basis": basis})

    trial_saving("every leaf driver on sg13g2_buf_4", "leaf drivers on buf_4",
                 "trial swap on the final netlist with its SPEF; the worst register clock slew shows why it is "
                 "not counted")
    mix = "; ".join(f"{key}: {mixes.get(f'leaf drivers sized to the slew {key}', '')}" for key in ("partitions", "top"))
    trial_saving("leaf drivers sized by load", "leaf drivers sized to the slew",
                 f"trial: each leaf driver the smallest of buf_2, buf_4 and its own cell whose pins meet "
                 f"{arguments.leaf_slew} ns at typical ({mix})")
    trial_saving("trunk buffers one size down", "trunk one size down",
                 "trial swap of every buffer between root and leaf drivers, except the partition pins' drivers "
                 "and the banks' branch")
    trial_saving("dummy loads removed", "dummy loads on inv_1",
                 "trial swap of the tree's dummy loads to sg13g2_inv_1, so removal saves slightly more")
    trial_saving("delay buffers on sg13g2_buf_4", "delay buffers on buf_4",
                 "trial swap of the tree's balancing buffers (delaybuf), which drive one to three clock inputs; "
                 "the tree stage rebalances with the smaller cell")
    trial_saving("sizing down in routed repair", "size down",
                 f"trial swap one drive down of every logic and register cell above its smallest drive whose "
                 f"slow-corner slack is at least {arguments.slack_floor} ns; slack is not rechecked")

    # Fewer levels: the buffers that only repeat the clock to one other buffer, with the switching of their inputs
    # These chains balance the tree's branches, so a tree with fewer levels needs fewer of them.
    level_rows = []
    fewer = {}
    for key, result in results.items():
        level, tree = result["level"], result["tree"]
        saving = 0.0
        for root in sorted({data["root"] for data in tree["buffers"].values()}):
            frequency = 1e9 / periods[root]
            chain = Counter()
            power = 0.0
            for name, data in tree["buffers"].items():
                loads = level.loads.get(data["output"], [])
                if data["root"] != root or data["gate"] or len(loads) != 1 or loads[0][0] not in tree["buffers"] \
                        or name.startswith("delaybuf") or re.match(r"(bank_clock|memory_clock)", name):
                    continue
                chain[level.cell(name)] += 1
                power += milli(mean(view.power(name)["internal"] + view.power(name)["leakage"]
                                    for view in result["views"]))
                power += milli(input_cap(level, name, "A") * 1e-12 * VOLTAGE ** 2 * frequency)
            if chain:
                saving += power
                level_rows.append({"level": key, "root": root, "chain_buffers": sum(chain.values()),
                                   "cells": cells_text(chain), "power_mw": round(power, 5)})
        fewer[key] = saving
    savings.append({"change": "fewer levels: chain buffers removed", "partition_mw": fewer["partition"],
                    "top_mw": fewer["top"], "block_mw": fewer["partition"] * count + fewer["top"],
                    "worst_clock_slew_ns": None,
                    "basis": "internal and leakage power of the ungated buffers that drive one buffer alone, and the "
                             "switching of their inputs at 1.20 V; not counted, since the trunk trial resizes the "
                             "same buffers"})

    # Power of a gate, the mean of the present ones
    gate_cells = [(name, result) for result in results.values() for name in result["tree"]["gates"]]
    gate_cost = mean(milli(mean(total(view.power(name)) for view in result["views"])) for name, result in gate_cells)

    # One gate ahead of the gates of a unit whose own ungated branch drives gates alone
    # The shared enable is the OR of the gates' enables, taken here as the sum of their duties, an upper bound.
    shared_rows = []
    shared = {}
    for key, result in results.items():
        level, tree = result["level"], result["tree"]
        reach = clock_reach(level, tree, lambda name: named_unit(level, name) or "unnamed")
        free = {}

        def gates_only(net):
            if net in free:
                return free[net]
            free[net] = True
            found = True
            for name, pin in level.loads.get(net, []):
                if name in tree["registers"] or name in tree["banks"] or name == "" or level.kind(name) == "block":
                    found = False
                elif name in tree["buffers"]:
                    found = gates_only(tree["buffers"][name]["output"]) and found
            free[net] = found
            return found

        units = defaultdict(lambda: {"buffers": 0, "power": 0.0, "gates": set()})
        for name, data in tree["buffers"].items():
            below = reach.get(data["output"], set())
            if data["gate"] or len(below) != 1 or not gates_only(data["output"]):
                continue
            unit = next(iter(below))
            units[unit]["buffers"] += 1
            units[unit]["power"] += milli(mean(total(view.power(name)) for view in result["views"]))
        duties = defaultdict(float)
        for row in result["gates"]:
            if row["parent"] is None:
                duties[row["unit"]] += mean(duty for duty in row["enable_duty"] if duty is not None)
        saving = 0.0
        for unit, item in units.items():
            if item["buffers"] < 2:
                continue
            value = item["power"] * (1.0 - min(1.0, duties[unit])) - gate_cost
            if value <= 0:
                continue
            saving += value
            shared_rows.append({"level": key, "unit": unit, "buffers": item["buffers"],
                                "buffers_mw": round(item["power"], 5), "enable_duty_sum": round(duties[unit], 5),
                                "saving_mw": round(value, 5)})
        shared[key] = saving
    savings.append({"change": "one gate ahead of each unit's gates", "partition_mw": shared["partition"],
                    "top_mw": shared["top"], "block_mw": shared["partition"] * count + shared["top"],
                    "worst_clock_slew_ns": None,
                    "basis": "power of the ungated clock buffers that feed one unit's gates alone, times one less the "
                             "sum of those gates' enable duties, less one gate"})

    # New gates on the flagged groups
    gating = {"partition_mw": 0.0, "top_mw": 0.0}
    gating_rows = []
    for key, result in results.items():
        groups = defaultdict(list)
        for name in result["level"].instances:
            if result["level"].kind(name) == "ff" and flow_kind(name) is None:
                groups[register_group(name)].append(name)
        for row in result["groups"]:
            if not row["candidate"]:
                continue
            flops = groups[row["group"]]
            pin_power = milli(mean(clock_pin_power(result, flops, view) for view in result["views"]))
            saving = pin_power * (1.0 - row["load_rate"]) - gate_cost
            gating["partition_mw" if key == "partition" else "top_mw"] += saving
            gating_rows.append({"level": key, "group": row["group"], "flops": row["flops"],
                                "load_rate": row["load_rate"], "clock_pin_mw": round(pin_power, 5),
                                "saving_mw": round(saving, 5)})
    savings.append({"change": "clock gates on the flagged groups", "partition_mw": gating["partition_mw"],
                    "top_mw": gating["top_mw"], "block_mw": gating["partition_mw"] * count + gating["top_mw"],
                    "worst_clock_slew_ns": None,
                    "basis": f"flops' internal power and their clock pins' share of the leaf net, times one less "
                             f"the load rate, less {gate_cost * 1e3:.2f} uW a gate (the mean of the present gates)"})

    # Sum the counted savings, and hold the trial swaps' sum against the same swaps made together
    counted = [row for row in savings if "not counted" not in row["basis"]]
    summed = {key: sum(row[key] for row in counted) for key in ("partition_mw", "top_mw", "block_mw")}
    together = {key: baseline - outcome[f"counted changes together {key}"]["total_mw"] for key in ("partitions", "top")}
    apart = {key: sum(row["partition_mw" if key == "partitions" else "top_mw"] * (count if key == "partitions" else 1)
                      for row in counted if row.get("trial"))
             for key in ("partitions", "top")}
    worst_partition = max(partition_mw.values())
    outlook = {"block_mw": block_mw, "block_after_mw": block_mw - summed["block_mw"],
               "partition_worst_mw": worst_partition, "partition_after_mw": worst_partition - summed["partition_mw"],
               "top_mw": top_mw, "top_after_mw": top_mw - summed["top_mw"],
               "block_limit_mw": arguments.block_limit, "partition_limit_mw": arguments.partition_limit}

    # Hot nets and hold cells
    hot = {}
    for key, result in results.items():
        view = result["views"][0]
        rows = []
        for name in result["level"].instances:
            if result["level"].kind(name) == "block" or result["unit_of"][name].startswith("clock"):
                continue
            data = view.power(name)
            if data["clock"]:
                continue
            output = result["level"].output_net(name)
            load = view.net(output) if output else None
            rows.append((data["switching"], name, output, load))
        rows.sort(reverse=True)
        hot[key] = [{"driver": name, "net": net, "switching_mw": round(milli(power), 4),
                     "toggles_per_cycle": round(load["density"] * periods[router] * 1e-9, 3) if load else None,
                     "load_ff": round((load["pin_cap"] + load["wire_cap"]) * 1e3, 1) if load else None}
                    for power, name, net, load in rows[:10]]
    flow_rows = {key: [row for row in result["units"][1] if row["unit"].startswith("flow buffers")]
                 for key, result in results.items()}

    # Write the machine-readable report
    serial = {"inputs": {key: str(value) for key, value in vars(arguments).items()},
              "activity": str(saif), "design_power_mw": {key: milli(value) for key, value in design_power.items()},
              "block_mw": block_mw, "partition_mw": partition_mw, "top_mw": top_mw, "savings": savings,
              "gating_candidates": gating_rows, "fewer_levels": level_rows, "shared_gates": shared_rows, "outlook": outlook, "trials": outcome, "trial_mixes": mixes,
              "together_mw": together, "apart_mw": apart,
              "size_down_kept_back": dict(kept_back), "hot_nets": hot,
              "levels": {key: {field: result[field] for field in ("tree_rows", "leaf_load", "units", "gates", "groups",
                                                                 "ungated")}
                         for key, result in results.items()}}
    (out / "power_report.json").write_text(json.dumps(serial, indent=1, default=str) + "\n")

    # Write the text report
    lines = [f"Power of {arguments.top} at typical (1.20 V, 25 C) under the bench run '{arguments.workload}'",
             f"Netlists {arguments.top_netlist} and {arguments.block_netlist}",
             f"SPEF {arguments.top_spef} and {arguments.block_spef}, activity {saif}", "",
             f"Block {block_mw:.3f} mW, top {top_mw:.3f} mW, partitions "
             + ", ".join(f"{instance} {value:.3f}" for instance, value in partition_mw.items()) + " mW", ""]
    for key, result in results.items():
        scope = "each partition, the mean of the four instances" if key == "partition" else "the top"
        lines += [f"Clock trees of {scope} (levels count buffers from the clock port; gates take no level)", ""]
        lines += table(["root", "level", "kind", "count", "cells", "Cin fF", "Cwire fF", "Cpins fF", "int mW",
                        "sw mW", "leak mW", "total mW"],
                       [[row["root"], row["level"], row["kind"], row["count"], row["cells"], row["input_cap_ff"],
                         row["wire_cap_ff"], row["driven_pin_cap_ff"], row["internal_mw"], row["switching_mw"],
                         row["leakage_mw"], row["total_mw"]] for row in result["tree_rows"]],
                       ["s", "d", "s", "d", "s", ".1f", ".1f", ".1f", ".4f", ".4f", ".6f", ".4f"])
        lines += ["", "Switching power of the clock nets by what they drive, in mW", ""]
        parts = sorted({part for shares in result["leaf_load"].values() for part in shares})
        lines += table(["root", *parts], [[root, *[shares.get(part, 0.0) for part in parts]]
                                          for root, shares in result["leaf_load"].items()],
                       ["s"] + [".4f"] * len(parts))
        lines += ["", f"Clock gates of {scope}, folded over generate indices "
                      "(enable duty is the share of cycles with the gate's enable high)", ""]
        fold = {}
        for row in result["gates"]:
            item = fold.setdefault(folded(row["gate"]), {"gates": 0, "flops": 0, "groups": Counter(), "duty": [],
                                                          "power": 0.0})
            item["gates"] += 1
            item["flops"] += row["flops"]
            item["groups"].update({folded(group): count for group, count in row["groups"].items()})
            item["duty"] += [duty for duty in row["enable_duty"] if duty is not None]
            item.setdefault("open", []).extend(value for value in row["clock_open_share"] if value is not None)
            item["power"] += row["power_mw"]
        lines += table(["gate", "gates", "flops", "duty mean", "min", "max", "open", "gate mW", "register groups"],
                       [[gate, item["gates"], item["flops"], mean(item["duty"]), min(item["duty"], default=None),
                         max(item["duty"], default=None), mean(item.get("open", [])), item["power"],
                         " ".join(f"{group.split('.')[-1]}({count})" for group, count in item["groups"].items())]
                        for gate, item in fold.items()],
                       ["s", "d", "d", ".4f", ".4f", ".4f", ".4f", ".4f", "s"])
        lines += ["", f"Register groups of {scope}: load rate, how it was found, change rate "
                      "(Q toggles a cycle, an upper bound), * marks a candidate for a new gate", ""]
        fold = {}
        for row in result["groups"]:
            item = fold.setdefault(folded(row["group"]), {"count": 0, "flops": 0, "gated": 0, "load": 0.0,
                                                          "change": 0.0, "internal": 0.0, "candidate": False,
                                                          "methods": Counter()})
            item["count"] += 1
            item["flops"] += row["flops"]
            item["gated"] += row["gated_flops"]
            item["load"] += row["load_rate"] * row["flops"]
            item["change"] += row["change_rate"] * row["flops"]
            item["internal"] += row["register_internal_mw"]
            item["candidate"] = item["candidate"] or row["candidate"]
            for method in row["method"].split(", "):
                name, flops = method.rsplit(" (", 1)
                item["methods"][name] += int(flops.rstrip(")"))
        lines += table(["group", "groups", "flops", "gated", "load", "change", "int mW", "method"],
                       [[("* " if item["candidate"] else "  ") + group, item["count"], item["flops"], item["gated"],
                         item["load"] / item["flops"], item["change"] / item["flops"], item["internal"],
                         ", ".join(f"{name} ({value})" for name, value in sorted(item["methods"].items()))]
                        for group, item in fold.items()],
                       ["s", "d", "d", "d", ".4f", ".4f", ".4f", "s"])
        ungated_total = sum(result["ungated"].values())
        lines += ["", f"{ungated_total} flops behind no gate, in {len(result['ungated'])} groups", ""]
        for depth in (1, 2):
            lines += [f"Power of {scope} by unit, {depth} level{'s' if depth == 2 else ''} of hierarchy, in mW", ""]
            lines += table(["unit", "cells", "registers", "logic", "clock", "SRAMs", "total"],
                           [[row["unit"], int(row.get("cells", 0)), row.get("registers", 0.0), row.get("logic", 0.0),
                             row.get("clock", 0.0), row.get("SRAMs", 0.0), row["total"]]
                            for row in result["units"][depth]],
                           ["s", "d", ".4f", ".4f", ".4f", ".4f", ".4f"])
            lines.append("")
        lines += [f"Nets of {scope} with the most switching power (not clock)", ""]
        lines += table(["driver", "net", "sw mW", "toggles/cycle", "load fF"],
                       [[row["driver"], row["net"], row["switching_mw"], row["toggles_per_cycle"], row["load_ff"]]
                        for row in hot[key]], ["s", "s", ".4f", ".3f", ".1f"])
        lines.append("")
    lines += ["Trial swaps on the final netlists at typical (block total and clock group in mW, worst register "
              "clock pin slew in ns)", ""]
    lines += table(["trial", "swaps", "total", "clock", "slew"],
                   [[trial, len(trials.get(trial, [])), data["total_mw"], data["clock_mw"],
                     data["worst_clock_slew_ns"]] for trial, data in outcome.items()],
                   ["s", "d", ".3f", ".3f", ".4f"])
    lines += ["", "Gating candidates", ""]
    lines += table(["level", "group", "flops", "load", "clock pin mW", "saving mW"],
                   [[row["level"], row["group"], row["flops"], row["load_rate"], row["clock_pin_mw"],
                     row["saving_mw"]] for row in gating_rows], ["s", "s", "d", ".4f", ".4f", ".4f"])
    lines += ["", "Buffers that repeat the clock to one buffer alone", ""]
    lines += table(["level", "root", "buffers", "cells", "mW"],
                   [[row["level"], row["root"], row["chain_buffers"], row["cells"], row["power_mw"]]
                    for row in level_rows], ["s", "s", "d", "s", ".4f"])
    lines += ["", "Units whose ungated clock branch feeds their gates alone", ""]
    lines += table(["level", "unit", "buffers", "buffers mW", "duty sum", "saving mW"],
                   [[row["level"], row["unit"], row["buffers"], row["buffers_mw"], row["enable_duty_sum"],
                     row["saving_mw"]] for row in shared_rows], ["s", "s", "d", ".4f", ".4f", ".4f"])
    lines += ["", "Savings (estimates at typical; a partition's figure is for one instance)", ""]
    lines += table(["change", "partition mW", "top mW", "block mW", "slew ns", "basis"],
                   [[row["change"], row["partition_mw"], row["top_mw"], row["block_mw"], row["worst_clock_slew_ns"],
                     row["basis"]] for row in savings], ["s", ".4f", ".4f", ".4f", ".4f", "s"])
    lines += ["", "Trial swaps made together save " + ", ".join(
        f"{together[key]:.3f} mW ({key}) against {apart[key]:.3f} mW apart" for key in ("partitions", "top")) + "."]
    lines += ["", f"Counted savings: block {summed['block_mw']:.3f} mW, partition {summed['partition_mw']:.3f} mW, "
                  f"top {summed['top_mw']:.3f} mW",
              f"Block {block_mw:.3f} -> {outlook['block_after_mw']:.3f} mW against {arguments.block_limit} mW; "
              f"worst partition {worst_partition:.3f} -> {outlook['partition_after_mw']:.3f} mW against "
              f"{arguments.partition_limit} mW", ""]
    lines += [f"{tally.passed} passed, {tally.failed} failed"]
    (out / "power_report.txt").write_text("\n".join(lines) + "\n")
    print(f"{NAME}: block {block_mw:.3f} mW, counted savings {summed['block_mw']:.3f} mW, "
          f"outlook {outlook['block_after_mw']:.3f} mW against {arguments.block_limit} mW")
    print(f"{NAME}: worst partition {worst_partition:.3f} mW, outlook {outlook['partition_after_mw']:.3f} mW "
          f"against {arguments.partition_limit} mW")
    print(f"{NAME}: report in {out / 'power_report.txt'} and {out / 'power_report.json'}")
    return tally.finish()


if __name__ == "__main__":
    sys.exit(main())
