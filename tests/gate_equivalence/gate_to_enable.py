#!/usr/bin/env python3
# Clock gates to flop enables
# Rewrites a flattened Yosys JSON netlist so that every flop clocked by a clock_gate black box is
# clocked by the gate's input clock with the gate's enable as its clock enable, and drops the
# gates and the scan_en port (the proof is for functional mode, scan_en low).
import json
import sys

source, target = sys.argv[1], sys.argv[2]
design = json.load(open(source))
converted = 0
for name, module in design["modules"].items():
    cells = module.get("cells", {})
    gates = {}
    for cell_name, cell in list(cells.items()):
        if cell["type"] == "clock_gate":
            connections = cell["connections"]
            gates[connections["gated_clk"][0]] = (connections["clk"][0], connections["enable"][0])
            del cells[cell_name]
    if not gates:
        continue
    print(f"gate_to_enable: {name}: {len(gates)} clock gates")
    for cell_name, cell in cells.items():
        kind = cell["type"]
        if "CLK" not in cell["connections"] or kind.startswith("$_"):
            continue
        clock = cell["connections"]["CLK"][0]
        if clock not in gates:
            continue
        if kind not in ("$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe"):
            sys.exit(f"gate_to_enable: FAIL, {cell_name} of type {kind} sits behind a gate")
        if kind.endswith("e"):
            sys.exit(f"gate_to_enable: FAIL, {cell_name} already has an enable")
        parent_clock, enable = gates[clock]
        cell["type"] = kind + "e"
        cell["connections"]["CLK"] = [parent_clock]
        cell["connections"]["EN"] = [enable]
        cell["port_directions"]["EN"] = "input"
        cell["parameters"]["EN_POLARITY"] = "1"
        converted += 1
    left = [cell_name for cell_name, cell in cells.items()
            if any(bit in gates for bits in cell["connections"].values() for bit in bits)]
    if left:
        sys.exit(f"gate_to_enable: FAIL, still on a gated clock: {left}")
    # Tie scan_en low and drop the port
    if "scan_en" in module["ports"]:
        bit = module["ports"]["scan_en"]["bits"][0]
        del module["ports"]["scan_en"]
        for cell in cells.values():
            for port, bits in cell["connections"].items():
                cell["connections"][port] = ["0" if b == bit else b for b in bits]
# Keep other black boxes only where asked, so that a second design can be read beside this one
keep_boxes = len(sys.argv) > 3 and sys.argv[3] == "--keep-boxes"
design["modules"] = {name: module for name, module in design["modules"].items()
                     if name != "clock_gate" and (keep_boxes or not module.get("attributes", {}).get("blackbox"))}
json.dump(design, open(target, "w"), indent=1)
print(f"gate_to_enable: {converted} flops now on their gate's clock with its enable")
