#!/usr/bin/env python3
"""Scan shift through every chain"""

import argparse
import os
import random
import re
import subprocess
import sys
from collections import defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_tally import Tally  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
NAME = "scan chains"
SHOWN = 8
MARGIN = 16
PERIOD_NS = 40

# Clock gate with its test enable, which read_liberty leaves out
CLOCK_GATE = """\
module sg13g2_slgcp_1 (input GATE, input CLK, input SCE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


class NetlistError(Exception):
    pass


def read_liberty(paths):
    # Take each cell's pin directions and functions, and whether it is a flop or a latch
    cells = {}
    header = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')
    attribute = re.compile(r'(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        stack = []
        cell = None
        pin = None
        text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S).replace("\\\n", " ")
        for token in re.finditer(r'\w+\s*\([^)]*\)\s*\{|\w+\s*:\s*"[^"]*"\s*;|\w+\s*:\s*[^;{}]*;|\}', text):
            item = token.group(0)
            if item == "}":
                closed = stack.pop() if stack else None
                if closed == "cell":
                    cell = None
                elif closed in ("pin", "bus"):
                    pin = None
                continue
            opened = header.match(item)
            if opened:
                kind, name = opened.group(1), opened.group(2).strip().strip('"')
                if kind == "cell" and len(stack) == 1:
                    cell = cells.setdefault(name, {"pins": {}, "kind": "logic"})
                elif cell is not None and kind in ("pin", "bus") and len(stack) == 2:
                    pin = cell["pins"].setdefault(name, {})
                elif cell is not None and kind in ("ff", "latch") and len(stack) == 2:
                    cell["kind"] = "flop" if kind == "ff" else "latch"
                stack.append(kind)
                continue
            assigned = attribute.match(item)
            if assigned and pin is not None and stack and stack[-1] in ("pin", "bus"):
                pin[assigned.group(1)] = assigned.group(2).strip()
        if stack:
            raise NetlistError(f"{path}: groups left open at the end")
    for cell in cells.values():
        inputs = [name for name, pin in cell["pins"].items() if pin.get("direction") == "input"]
        outputs = [name for name, pin in cell["pins"].items() if pin.get("direction") == "output"]
        if cell["kind"] == "logic" and len(inputs) == 1 and len(outputs) == 1:
            function = cell["pins"][outputs[0]].get("function", "").replace(" ", "")
            if function in (inputs[0], f"({inputs[0]})"):
                cell["kind"] = "buffer"
            elif function.replace("(", "").replace(")", "") in (f"!{inputs[0]}", f"{inputs[0]}'"):
                cell["kind"] = "inverter"
    return cells


TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)"
                   r"|([()\[\]{}:;,.=#]))")


def tokens(text):
    # Split structural Verilog into tokens, comments and attributes aside
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    found = []
    while True:
        match = TOKEN.match(text, position)
        if not match:
            rest = text[position:].strip()
            if rest:
                raise NetlistError(f"unread text near: {rest[:60]}")
            return found
        position = match.end()
        kind = match.lastindex
        found.append((kind, match.group(kind)))


def constant_bits(literal):
    width, value = literal.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "").lower()
    bits = ""
    for digit in digits:
        if digit in "xz?":
            bits += "x" * {"b": 1, "o": 3, "h": 4}.get(base, 1)
        elif base == "b":
            bits += digit
        elif base == "o":
            bits += format(int(digit, 8), "03b")
        elif base == "h":
            bits += format(int(digit, 16), "04b")
        else:
            bits = format(int(digits), "b")
            break
    size = int(width) if width else len(bits)
    bits = bits.rjust(size, "0")[-size:]
    return [f"'{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def parse_netlists(paths):
    modules = {}
    for path in paths:
        stream = tokens(Path(path).read_text())
        index = 0

        def peek(offset=0):
            return stream[index + offset][1] if index + offset < len(stream) else None

        def take(expected=None):
            nonlocal index
            if index >= len(stream):
                raise NetlistError(f"{path}: unexpected end")
            value = stream[index][1]
            if expected is not None and value != expected:
                raise NetlistError(f"{path}: expected '{expected}' and found '{value}'")
            index += 1
            return value

        def name_of(value):
            return value[1:] if value.startswith("\\") else value

        def expression(module):
            # Bits of a connection, most significant first
            value = peek()
            if value == "{":
                take("{")
                if stream[index][0] == 4 and peek(1) == "{":
                    count = int(take())
                    take("{")
                    inner = expression(module)
                    take("}")
                    take("}")
                    return inner * count
                bits = []
                while True:
                    bits += expression(module)
                    if peek() == ",":
                        take(",")
                        continue
                    take("}")
                    return bits
            kind = stream[index][0]
            take()
            if kind == 3:
                return constant_bits(value)
            if kind == 4:
                return constant_bits(f"32'd{value}")
            if kind not in (1, 2):
                raise NetlistError(f"{path}: unread expression at '{value}'")
            base = name_of(value)
            if peek() == "[":
                take("[")
                high = int(take())
                low = high
                if peek() == ":":
                    take(":")
                    low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
            if base in module.ranges:
                high, low = module.ranges[base]
                step = -1 if high >= low else 1
                return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
            return [base]

        while index < len(stream):
            take("module")
            module = Module(name_of(take()))
            if peek() == "(":
                take("(")
                while peek() != ")":
                    value = take()
                    if value in ("input", "output", "inout"):
                        raise NetlistError(f"{path}: port declarations in the header are not read")
                    if value != ",":
                        module.ports.append(name_of(value))
                take(")")
            take(";")
            while peek() != "endmodule":
                keyword = take()
                if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                    bounds = None
                    if peek() == "[":
                        take("[")
                        high = int(take())
                        take(":")
                        low = int(take())
                        take("]")
                        bounds = (high, low)
                    while True:
                        net = name_of(take())
                        if bounds:
                            module.ranges[net] = bounds
                        if keyword in ("input", "output", "inout"):
                            module.directions[net] = keyword
                        if peek() == ",":
                            take(",")
                            continue
                        take(";")
                        break
                elif keyword == "assign":
                    while True:
                        left = expression(module)
                        take("=")
                        right = expression(module)
                        if len(left) != len(right):
                            right = (["'0"] * len(left) + right)[-len(left):]
                        module.assigns += list(zip(left, right))
                        if peek() == ",":
                            take(",")
                            continue
                        take(";")
                        break
                else:
                    master = name_of(keyword)
                    if peek() == "#":
                        raise NetlistError(f"{path}: parameters on {master} are not read")
                    instance = name_of(take())
                    take("(")
                    pins = {}
                    while peek() != ")":
                        if peek() == ",":
                            take(",")
                            continue
                        take(".")
                        pin = name_of(take())
                        take("(")
                        pins[pin] = [] if peek() == ")" else expression(module)
                        take(")")
                    take(")")
                    take(";")
                    module.instances.append((master, instance, pins))
            take("endmodule")
            modules[module.name] = module
    return modules


class Design:
    """Connectivity of one module, with assign aliases resolved"""

    def __init__(self, module, modules, cells):
        self.module = module
        self.modules = modules
        self.cells = cells
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.loads = defaultdict(list)
        self.outputs = []
        for number, (master, instance, pins) in enumerate(module.instances):
            outputs = {}
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    key = self.pin_bit(master, pin, position, len(bits))
                    direction = self.direction(master, pin)
                    if direction == "input":
                        self.loads[self.find(bit)].append((number, key))
                    elif direction == "output":
                        outputs[key] = self.find(bit)
                    elif direction is None:
                        raise NetlistError(f"{module.name}: {master} {instance} has no pin {pin} in Liberty")
            self.outputs.append(outputs)
        self.port_bits = {}
        for port in module.ports:
            for bit in self.bits(port):
                self.port_bits.setdefault(self.find(bit), []).append(bit)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("'"):
                first, second = second, first
            self.parent[first] = second

    def bits(self, name):
        if name in self.module.ranges:
            high, low = self.module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def direction(self, master, pin):
        if master in self.modules:
            direction = self.modules[master].directions.get(pin)
            return "input" if direction == "inout" else direction
        if master in self.cells:
            found = self.cells[master]["pins"].get(pin)
            return found.get("direction") if found else None
        return None

    def pin_bit(self, master, pin, position, width):
        if master in self.modules and pin in self.modules[master].ranges:
            high, low = self.modules[master].ranges[pin]
            return f"{pin}[{high - position if high >= low else high + position}]"
        return pin if width == 1 else f"{pin}[{width - 1 - position}]"

    def kind(self, number):
        master = self.module.instances[number][0]
        if master in self.modules:
            return "block"
        return self.cells.get(master, {}).get("kind", "logic")

    def reach(self, start):
        # Scan sinks seen from a net through buffers and inverters, with their inversion
        sinks = []
        seen = set()
        queue = deque([(self.find(net), inverted) for net, inverted in start])
        while queue:
            net, inverted = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            for bit in self.port_bits.get(net, []):
                if self.module.directions.get(bit.split("[")[0]) == "output" and bit.startswith("scan_out["):
                    sinks.append(("port", bit, None, inverted))
            for number, pin in self.loads.get(net, []):
                kind = self.kind(number)
                if kind == "flop" and pin == "SCD":
                    sinks.append(("flop", number, pin, inverted))
                elif kind == "latch" and pin == "D":
                    sinks.append(("latch", number, pin, inverted))
                elif kind == "block" and pin.startswith("scan_in["):
                    sinks.append(("block", number, pin, inverted))
                elif kind in ("buffer", "inverter"):
                    for output in self.outputs[number].values():
                        queue.append((output, inverted ^ (kind == "inverter")))
        return sinks

    def flop_outputs(self, number):
        master = self.module.instances[number][0]
        pins = self.cells[master]["pins"]
        found = []
        for key, net in self.outputs[number].items():
            function = pins.get(key, {}).get("function", "").replace(" ", "")
            if function in ("IQ", "IQN"):
                found.append((net, function == "IQN"))
        return found


def trace_chains(designs, name, memo, report):
    # Follow every scan input of a module to its scan output and count the flops on the way
    design = designs[name]
    module = design.module
    chains = {}
    if "scan_in" not in module.directions:
        raise NetlistError(f"{name} has no scan_in port")
    visited = set()
    for bit in design.bits("scan_in"):
        index = int(bit[bit.index("[") + 1:-1]) if "[" in bit else 0
        flops = 0
        latches = 0
        inverted = False
        names = []
        start = [(bit, False)]
        while True:
            sinks = design.reach([(net, inverted ^ flip) for net, flip in start])
            if len(sinks) != 1:
                where = ", ".join(f"{kind} {module.instances[item][1] if kind != 'port' else item}"
                                  for kind, item, _, _ in sinks[:4])
                raise NetlistError(f"{name} chain {index} {'forks into ' + where if sinks else 'ends'} "
                                   f"after {flops} flops")
            kind, item, pin, inverted = sinks[0]
            if kind == "port":
                if item != f"scan_out[{index}]":
                    raise NetlistError(f"{name} chain {index} ends at {item}")
                break
            instance = module.instances[item][1]
            if kind == "flop":
                if item in visited:
                    raise NetlistError(f"{name} chain {index} reaches {instance} a second time")
                visited.add(item)
                flops += 1
                names.append(instance)
                start = design.flop_outputs(item)
            elif kind == "latch":
                latches += 1
                outputs = list(design.outputs[item].values())
                start = [(net, False) for net in outputs]
            else:
                master = module.instances[item][0]
                sub_index = int(pin[pin.index("[") + 1:-1])
                if master not in memo:
                    memo[master] = trace_chains(designs, master, memo, report)
                inner = memo[master][sub_index]
                flops += inner["flops"]
                latches += inner["latches"]
                names += [f"{instance}/{inner_name}" for inner_name in inner["names"]]
                inverted ^= inner["inverted"]
                out_key = f"scan_out[{sub_index}]"
                start = [(net, False) for key, net in design.outputs[item].items() if key == out_key]
                if not start:
                    raise NetlistError(f"{name} chain {index}: {instance} {out_key} drives nothing")
        chains[index] = {"flops": flops, "latches": latches, "names": names, "inverted": inverted}

    # Every scan flop of the module lies on a chain
    scan_flops = [number for number, (master, _, pins) in enumerate(module.instances)
                  if design.kind(number) == "flop" and "SCD" in pins]
    report.append((name, len(scan_flops), len(visited),
                   [module.instances[number][1] for number in scan_flops if number not in visited]))
    return chains


def stimulus(chains):
    # Random bits, a run of zeros and a run of ones each longer than the longest chain, random again
    longest = max(chain["flops"] for chain in chains.values()) + MARGIN
    patterns = []
    for index in range(len(chains)):
        generator = random.Random(index)
        stream = [generator.randint(0, 1) for _ in range(longest)] + [0] * longest + [1] * longest
        stream += [generator.randint(0, 1) for _ in range(longest)]
        patterns.append(stream)
    return patterns, longest


def write_bench(path, top, width, cycles, memory):
    # Shift mode with both resets high and every other input low
    held = {"test_mode": "1'b1", "scan_en": "1'b1", "rst_router_n": "1'b1", "rst_fabric_n": "1'b1",
            "clk_router": "clock", "clk_fabric": "clock", "scan_in": "scan_in", "scan_out": "scan_out"}
    connections = []
    for port in top.ports:
        if port in held:
            connections.append(f"    .{port}({held[port]})")
        elif top.directions.get(port) == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    joined = ",\n".join(connections)
    path.write_text(f"""// Scan shift bench
`timescale 1ns/1ps
module scan_tb;
  logic clock = 1'b0;
  logic [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] stimulus [0:{cycles - 1}];

  {top.name} dut (
{joined}
  );

  // Apply each bit, clock it in, and read the outputs while the lockup latches are open
  initial begin
    $readmemb("{memory}", stimulus);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = stimulus[cycle];
      #{PERIOD_NS // 4};
      clock = 1'b1;
      #{PERIOD_NS // 2};
      clock = 1'b0;
      #{PERIOD_NS // 8};
      $display("out %b", scan_out);
      #{PERIOD_NS // 8};
    end
    $display("shift done");
    $finish;
  end
endmodule
""")


def write_models(work, liberty, cells, modules):
    # Take the cells from Liberty, add the clock gate, and leave macros empty, since shift keeps them idle
    models = work / "cells.v"
    result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; "
                             f"write_verilog -noattr {models}"], capture_output=True, text=True)
    if result.returncode != 0:
        raise NetlistError(f"yosys could not write the cell models: {result.stderr.strip()[-200:]}")
    text = re.sub(r"module sg13g2_slgcp_1\(.*?endmodule\n", "", models.read_text(), flags=re.S) + CLOCK_GATE
    models.write_text(text)
    modelled = set(re.findall(r"^module (\w+)", text, re.M)) | set(modules)
    stubs = []
    for master in sorted({master for module in modules.values() for master, _, _ in module.instances} - modelled):
        if master not in cells:
            raise NetlistError(f"no model or Liberty for {master}")
        pins = [(pin, attributes["direction"]) for pin, attributes in cells[master]["pins"].items()
                if attributes.get("direction") in ("input", "output")]
        declarations = "".join(f"  {direction} {pin};\n" for pin, direction in pins)
        stubs.append(f"module {master} ({', '.join(pin for pin, _ in pins)});\n{declarations}endmodule\n")
    macros = work / "macros.v"
    macros.write_text("".join(stubs))
    return [models, macros]


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a stitched netlist and shift through them")
    parser.add_argument("netlists", nargs="+", help="stitched netlists, the top's first and then its blocks'")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--name", required=True, help="label of this run")
    parser.add_argument("--chains", type=int, help="number of chains the module must have")
    parser.add_argument("--liberty", action="append", help="Liberty of the cells and macros, the cells' first")
    parser.add_argument("--out", default=str(ROOT / "build/checks/scan"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for the build and for the run")
    arguments = parser.parse_args()
    libraries = arguments.liberty or [str(ROOT / f"build/platform/ihp-sg13g2/lib/{name}_typ_1p20V_25C.lib")
                                      for name in ("sg13g2_stdcell", "RM_IHPSG13_1P_512x64_c2_bm_bist")]

    tally = Tally(NAME)
    verdict = tally.verdict
    finish = tally.finish

    # Read the netlists and trace the chains
    missing = [path for path in arguments.netlists + libraries if not Path(path).is_file()]
    if missing:
        verdict(False, f"missing {' '.join(missing)}")
        return finish()
    try:
        print(f"{NAME}: reading {' '.join(arguments.netlists)}", flush=True)
        cells = read_liberty(libraries)
        modules = parse_netlists(arguments.netlists)
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top}")
        designs = {name: Design(module, modules, cells) for name, module in modules.items()}
        coverage = []
        chains = trace_chains(designs, arguments.top, {}, coverage)
    except (NetlistError, OSError, ValueError, IndexError, KeyError) as error:
        verdict(False, f"cannot trace the chains: {error}")
        return finish()
    for index, chain in sorted(chains.items()):
        resets = [str(position) for position, name in enumerate(chain["names"]) if "reset" in name]
        print(f"{NAME}: chain {index}: {chain['flops']} flops, {chain['latches']} latches"
              + (", inverted" if chain["inverted"] else "")
              + (f", reset flops at positions {' '.join(resets)}" if resets else ""))
    expected = f", {arguments.chains} expected" if arguments.chains else ""
    verdict(arguments.chains in (None, len(chains)), f"{len(chains)} chains from scan_in to scan_out{expected}")
    for module, total, covered, left in coverage:
        verdict(total == covered and total > 0, f"{module}: {covered} of {total} scan flops on a chain"
                + (f", not {' '.join(left[:SHOWN])}" if left else ""))

    # Write the stimulus, the bench and the models
    work = Path(arguments.out).resolve() / arguments.name
    work.mkdir(parents=True, exist_ok=True)
    patterns, longest = stimulus(chains)
    width = len(chains)
    cycles = len(patterns[0]) + longest
    rows = ["".join(str(patterns[index][cycle]) if cycle < len(patterns[index]) else "0"
                    for index in reversed(range(width))) for cycle in range(cycles)]
    (work / "stimulus.mem").write_text("\n".join(rows) + "\n")
    write_bench(work / "scan_tb.sv", modules[arguments.top], width, cycles, work / "stimulus.mem")
    try:
        models = write_models(work, libraries[0], cells, modules)
    except NetlistError as error:
        verdict(False, str(error))
        return finish()

    # Build and run with Verilator
    print(f"{NAME}: building the shift simulation", flush=True)
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--top-module", "scan_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "--Mdir", str(work / "obj"), "-CFLAGS", "-O1", *map(str, models),
               *[str(Path(path).resolve()) for path in arguments.netlists], str(work / "scan_tb.sv")]
    try:
        with open(work / "build.log", "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout,
                                    env={**os.environ, "MAKEFLAGS": f"-j{arguments.threads}"})
        if result.returncode != 0:
            errors = [line for line in (work / "build.log").read_text().splitlines() if "%Error" in line]
            verdict(False, f"verilator stopped: {' '.join(errors[:3])}")
            return finish()
        print(f"{NAME}: shifting {cycles} cycles", flush=True)
        result = subprocess.run([str(work / "obj" / "Vscan_tb")], cwd=work, capture_output=True, text=True,
                                timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        verdict(False, f"the simulation ran past {arguments.timeout} s")
        return finish()
    (work / "run.log").write_text(result.stdout + result.stderr)
    observed = [line.split()[1] for line in result.stdout.splitlines() if line.startswith("out ")]
    if "shift done" not in result.stdout or len(observed) != cycles:
        verdict(False, f"the shift run ended after {len(observed)} of {cycles} cycles")
        return finish()

    # Find the delay at which each chain's output equals its input, and hold it to the chain's length
    # The bit applied before edge n is in the last flop after edge n + L - 1 and is read in that cycle.
    for index, chain in sorted(chains.items()):
        column = [row[width - 1 - index] for row in observed]
        stream = [str(bit ^ chain["inverted"]) for bit in patterns[index]]

        def wrong(delay):
            return sum(column[sample] != stream[sample - delay + 1]
                       for sample in range(delay - 1, delay - 1 + len(stream)))

        measured = [delay for delay in range(1, longest + 1) if wrong(delay) == 0]
        length = chain["flops"]
        if measured == [length]:
            verdict(True, f"chain {index}: the pattern comes out after exactly {length} cycles")
        elif measured:
            delays = " or ".join(map(str, measured))
            verdict(False, f"chain {index}: {length} flops, pattern comes out after {delays} cycles")
        else:
            verdict(False, f"chain {index}: {length} flops, pattern never comes out whole "
                    f"({wrong(length)} bits wrong at {length} cycles)")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
