#!/usr/bin/env python3
"""Four-state simulation after reset"""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/fourstate/four_state_tb.sv"
ITEMS = ["after reset", "traffic", "events and AHB"]
NAME = "four-state"


def kit_models():
    libs = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref"
    return {
        "cells": libs / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        "primitives": libs / "sg13g2_stdcell/verilog/sg13g2_udp.v",
        "sram": libs / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
        "sram_core": libs / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    }


def delayed_cells(source, target):
    # Give every flop and latch output 100 ps, because the kit's models have none and a flop
    # behind a buffered clock would otherwise take the data that its neighbour has just launched.
    text = source.read_text()
    delayed, count = re.subn(r"\bbuf \((Q|Q_N), ", r"buf #0.1 (\1, ", text)
    if count == 0:
        raise RuntimeError(f"no flop output found to delay in {source}")
    target.write_text(delayed)
    print(f"{NAME}: run-time copy of the cell models with {count} delayed flop and latch outputs")
    return target


def main():
    parser = argparse.ArgumentParser(description="simulate spike_router from power-up in four states")
    parser.add_argument("sources", nargs="+", help="a design JSON for the RTL, or netlists (top, then partition)")
    parser.add_argument("--name", required=True, help="label of this run, such as rtl, synth or final")
    parser.add_argument("--out", default=str(ROOT / "build/checks/four_state"))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    arguments = parser.parse_args()

    work = Path(arguments.out).resolve() / arguments.name
    work.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0

    # Collect the sources and the kit's models
    models = kit_models()
    missing = [str(path) for path in [BENCH, *models.values()] if not path.is_file()]
    sources = [Path(source) for source in arguments.sources]
    missing += [str(source) for source in sources if not source.is_file()]
    if missing:
        print(f"{NAME}: FAIL {arguments.name}: missing {' '.join(missing)}")
        print(f"{NAME}: 0 passed, 1 failed")
        return 1
    if len(sources) == 1 and sources[0].suffix == ".json":
        design = json.loads(sources[0].read_text())
        files = [ROOT / name for name in design["files"]]
        cells = models["cells"]
        print(f"{NAME}: {arguments.name}: RTL of {design['top']}, {len(files)} files")
    else:
        files = sources
        cells = delayed_cells(models["cells"], work / "sg13g2_stdcell_delayed.v")
        print(f"{NAME}: {arguments.name}: netlists {' '.join(str(source) for source in sources)}")

    # Compile with Icarus
    binary = work / "four_state.vvp"
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL", "-s", "four_state_tb",
               "-o", str(binary), *map(str, files), str(BENCH), str(cells), str(models["primitives"]),
               str(models["sram"]), str(models["sram_core"])]
    print(f"{NAME}: compiling")
    with open(work / "compile.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.is_file():
        lines = [line for line in (work / "compile.log").read_text().splitlines() if "sorry" not in line]
        print("\n".join(lines[-15:]))
        print(f"{NAME}: FAIL {arguments.name}: iverilog stopped with code {result.returncode}")
        print(f"{NAME}: 0 passed, 1 failed")
        return 1

    # Run the bench
    print(f"{NAME}: simulating")
    try:
        result = subprocess.run(["vvp", "-n", str(binary)], cwd=work, capture_output=True, text=True,
                                timeout=arguments.timeout)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        print(f"{NAME}: FAIL {arguments.name}: the simulation ran past {arguments.timeout} s")
        print(f"{NAME}: 0 passed, 1 failed")
        return 1
    (work / "simulation.log").write_text(output)
    for line in output.splitlines():
        if line.startswith(f"{NAME}:"):
            print(line)

    # Count the bench's verdicts, and fail any that is missing
    for item in ITEMS:
        if re.search(rf"^{NAME}: pass {re.escape(item)}$", output, re.M):
            passed += 1
        else:
            if not re.search(rf"^{NAME}: FAIL {re.escape(item)}", output, re.M):
                print(f"{NAME}: FAIL {arguments.name}: no verdict for {item} in the simulation log")
            failed += 1
    if not re.search(rf"^{NAME}: bench done", output, re.M) or result.returncode != 0:
        print(f"{NAME}: FAIL {arguments.name}: the bench did not finish (vvp code {result.returncode})")
        failed += 1
    print(f"{NAME}: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
