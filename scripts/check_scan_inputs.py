#!/usr/bin/env python3
"""Check that a block's scan inputs carry data only in shift.

The top's functional constraints remove the setup check on the partitions' scan inputs, because
each scan input reaches only the scan data pin (SCD) of scan flops, which take it only while
their scan enable (SCE) is 1, and the functional mode holds scan_en at 0. This script proves the
netlist side of that reason on a gate-level netlist: from every scan input port, through
buffers and delay cells only, every load is the SCD pin of a scan flop, and that flop's SCE pin
is driven from the scan enable port through buffers only. Antenna diodes on the way are loads
without function and are skipped.

Usage: check_scan_inputs.py NETLIST --top MODULE [--inputs scan_in] [--enable scan_en]
"""

import argparse
import re
import sys

BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
DIODE = re.compile(r"^sg13g2_antenna\w*$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[\w$]+(?:\[\d+\])?)\s*\)")


def fail(text):
    print(f"scan inputs: FAIL {text}")
    sys.exit(1)


def read_module(path, top):
    """Return the instances of one module as (cell, name, {pin: net})."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if start is None:
        fail(f"no module {top} in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    instances = []
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        instances.append((cell, name.strip(), {pin: net.strip() for pin, net in CONNECTION.findall(pins)}))
    if not instances:
        fail(f"no instances parsed in module {top} of {path}")
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--inputs", default="scan_in")
    parser.add_argument("--enable", default="scan_en")
    args = parser.parse_args()

    instances = read_module(args.netlist, args.top)
    loads = {}
    drivers = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"):
                drivers[net] = (cell, name, pins)
            else:
                loads.setdefault(net, []).append((cell, name, pin, pins))

    # Every net that the scan enable reaches through buffers
    enable_nets = {args.enable}
    frontier = [args.enable]
    while frontier:
        net = frontier.pop()
        for cell, name, pin, pins in loads.get(net, []):
            if BUFFER.match(cell) and pin == "A" and pins.get("X") not in enable_nets:
                enable_nets.add(pins["X"])
                frontier.append(pins["X"])

    ports = sorted({net for net in loads if re.fullmatch(rf"{re.escape(args.inputs)}\[\d+\]", net)})
    if not ports:
        fail(f"no port {args.inputs}[N] drives anything in {args.top}")
    flops = 0
    problems = []
    for port in ports:
        frontier = [port]
        seen = {port}
        while frontier:
            net = frontier.pop()
            for cell, name, pin, pins in loads.get(net, []):
                if DIODE.match(cell):
                    continue
                if BUFFER.match(cell) and pin == "A":
                    output = pins.get("X")
                    if output and output not in seen:
                        seen.add(output)
                        frontier.append(output)
                    continue
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    flops += 1
                    if pins.get("SCE") not in enable_nets:
                        problems.append(f"{port} reaches {name} ({cell}), whose SCE is {pins.get('SCE')}, not {args.enable}")
                    continue
                problems.append(f"{port} reaches pin {pin} of {name} ({cell})")
    if problems:
        fail(f"{args.top}: {len(problems)} loads other than a scan flop's SCD under {args.enable}: "
             + "; ".join(problems[:5]))
    print(f"scan inputs: PASS {args.top}: {len(ports)} scan inputs reach only the SCD pins of {flops} scan flops, "
          f"whose SCE comes from {args.enable} through buffers")


if __name__ == "__main__":
    main()
