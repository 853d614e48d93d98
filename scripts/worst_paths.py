#!/usr/bin/env python3
"""Worst paths on record"""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_flat_timing import CORNERS, session_script  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
NAME = "worst paths"
SETUP_PATHS = 5
LARGEST = 3

# Lines of a path from report_checks with the input_pin field
NUMBER = r"-?\d+\.\d+"
POINT = re.compile(rf"^\s*(?:({NUMBER})\s+)?({NUMBER})\s+(?:([\^v])\s+)?(\S.*?)\s*$")
PIN = re.compile(r"^(\S+) \(([^()\s]+)\)$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
CHECKS = {"library setup time", "library hold time", "library recovery time", "library removal time",
          "clock gating setup time", "clock gating hold time"}
LABELS = CHECKS | {"clock network delay (propagated)", "clock network delay (ideal)", "input external delay",
                   "output external delay", "clock uncertainty", "clock reconvergence pessimism", "max_delay",
                   "min_delay", "time borrowed from endpoint", "time given to startpoint"}
# A warning as openroad and as OpenSTA print it
WARNING = re.compile(r"^(?:\[WARNING [A-Z]+-\d+\]|Warning \d+:) (.*)$")


class Unparsed(Exception):
    pass


# Parse one report written by worst_paths.tcl into checks of paths
def parse_report(path):
    lines = Path(path).read_text().splitlines()
    checks = {}
    warnings = []
    current = None
    path_lines = None
    done = False

    def close_path():
        if path_lines:
            checks[current]["paths"].append(parse_path(path_lines, path))

    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        heading = re.match(r"^worst paths: (setup|hold) worst slack (\S+)$", line)
        warning = WARNING.match(line)
        if heading:
            close_path()
            path_lines = None
            current = heading.group(1)
            try:
                checks[current] = {"worst": float(heading.group(2)), "paths": []}
            except ValueError:
                raise Unparsed(f"{where}: worst slack '{heading.group(2)}' is not a number")
        elif line == "worst paths: done":
            close_path()
            path_lines = None
            done = True
        elif warning:
            if warning.group(1) not in warnings:
                warnings.append(warning.group(1))
        elif done or current is None:
            if line.strip():
                raise Unparsed(f"{where}: line outside a check: {line!r}")
        elif line.startswith("Startpoint: "):
            close_path()
            path_lines = [(where, line)]
        elif path_lines is not None:
            path_lines.append((where, line))
        elif line.strip():
            raise Unparsed(f"{where}: line outside a path: {line!r}")
    if not done:
        raise Unparsed(f"{path}: no closing line, so the session stopped before it wrote every path")
    for check in ("setup", "hold"):
        if check not in checks:
            raise Unparsed(f"{path}: no {check} paths")
    return checks, warnings


# Parse one path: its ends, the data points, the required time and the slack
def parse_path(numbered, path):
    record = {"launch": [], "data": [], "capture": [], "arrival": None, "required": None, "slack": None}
    section = "head"
    for index, (where, line) in enumerate(numbered):
        text = line.strip()
        if not text or set(text) == {"-"} or re.fullmatch(r"Delay\s+Time\s+Description", text):
            continue
        if section == "head":
            field = (re.match(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$", line)
                     or re.match(r"^(Path Group|Path Type): (\S.*?)()\s*$", line))
            note = re.match(r"^\s+\((.*)\)$", line)
            if field:
                key = field.group(1).lower().replace(" ", "_")
                record[key] = field.group(2)
                if field.group(3):
                    record[key + "_note"] = field.group(3)
                if key == "path_type":
                    section = "launch"
                continue
            if note and numbered[index - 1][1].startswith(("Startpoint: ", "Endpoint: ")):
                record[numbered[index - 1][1].split(":")[0].lower() + "_note"] = note.group(1)
                continue
            raise Unparsed(f"{where}: unparsed line in a path's heading: {line!r}")
        point = POINT.match(line)
        if not point:
            raise Unparsed(f"{where}: unparsed line: {line!r}")
        delay, time, edge, description = point.groups()
        time = float(time)
        delay = float(delay) if delay is not None else None
        if description == "data arrival time":
            if section in ("launch", "data"):
                record["arrival"] = time
                section = "capture"
            elif abs(-time - record["arrival"]) > 0.0005:
                raise Unparsed(f"{where}: data arrival {-time} differs from {record['arrival']}")
            continue
        if description == "data required time":
            if section == "capture":
                record["required"] = time
                section = "summary"
            elif abs(time - record["required"]) > 0.0005:
                raise Unparsed(f"{where}: data required {time} differs from {record['required']}")
            continue
        slack = re.fullmatch(r"slack \((MET|VIOLATED)\)", description)
        if slack and section == "summary":
            record["slack"] = time
            section = "end"
            continue
        pin = PIN.match(description)
        clock = CLOCK_EDGE.match(description)
        if section == "end" or not (pin or clock or description in LABELS):
            raise Unparsed(f"{where}: unparsed line: {line!r}")
        entry = {"delay": delay, "time": time, "edge": edge, "text": description}
        if pin:
            entry["pin"], entry["cell"] = pin.groups()
        if section == "launch" and pin:
            section = "data"
        record[section].append(entry)
    missing = [key for key in ("startpoint", "endpoint", "path_group", "path_type", "arrival", "required", "slack")
               if record.get(key) is None]
    if missing or not record["data"]:
        raise Unparsed(f"{numbered[0][0]}: path without {', '.join(missing) or 'data points'}")

    # Check that the path's figures agree with each other
    expected = record["required"] - record["arrival"] if record["path_type"] == "max" \
        else record["arrival"] - record["required"]
    if abs(expected - record["slack"]) > 0.0015:
        raise Unparsed(f"{numbered[0][0]}: slack {record['slack']} is not required less arrival ({expected:.3f})")
    if abs(record["data"][-1]["time"] - record["arrival"]) > 0.0005:
        raise Unparsed(f"{numbered[0][0]}: the last data point is not at the arrival time")
    return record


# Split the data points after the startpoint into cell and wire delays
# A point at a pin of the same instance as the point before is a cell's arc, any other a wire.
def stages(record):
    cells = []
    wires = []
    points = [entry for entry in record["data"] if "pin" in entry and entry["delay"] is not None]
    for previous, entry in zip(points, points[1:]):
        instance = entry["pin"].rpartition("/")[0]
        if instance and instance == previous["pin"].rpartition("/")[0]:
            cells.append(entry)
        else:
            wires.append(entry)
    return cells, wires


def signed(value):
    return f"{value:+.3f}"


# Short names of the clock lines
SHORT = {"clock network delay (propagated)": "network", "clock network delay (ideal)": "ideal network",
         "clock uncertainty": "uncertainty", "clock reconvergence pessimism": "pessimism"}


# Describe the clock side of a path in one line, ending at its pin
def clock_line(name, points, final_time):
    parts = []
    for entry in points:
        clock = CLOCK_EDGE.match(entry["text"])
        if clock:
            parts.append(f"{clock.group(1)} {clock.group(2)} edge {entry['time']:.3f}")
        elif "pin" not in entry and entry["delay"] is not None:
            parts.append(f"{SHORT.get(entry['text'], entry['text'])} {signed(entry['delay'])}")
    pin = points[-1]["pin"].rpartition("/")[2] if points and "pin" in points[-1] else "total"
    parts.append(f"{pin} at {final_time:.3f}")
    return f"   {name:<10}" + ", ".join(parts)


# Write the main stages of one path as a literal block
def path_block(record):
    cells, wires = stages(record)
    start = record["data"][0]
    lines = [clock_line("launch", record["launch"] + [start], start["time"])]
    cell_total = sum(entry["delay"] for entry in cells)
    wire_total = sum(entry["delay"] for entry in wires)
    arcs = "cell arc" if len(cells) == 1 else "cell arcs"
    lines.append(f"   {'data':<10}{len(cells)} {arcs} {cell_total:.3f} ns, wires {wire_total:.3f} ns, "
                 f"arrival {record['arrival']:.3f}")
    for title, chosen in (("cells", cells), ("wires", wires)):
        largest = sorted(chosen, key=lambda entry: -entry["delay"])[:LARGEST]
        for position, entry in enumerate(largest):
            label = f"largest {title}" if position == 0 else ""
            into = "" if title == "cells" else "into "
            lines.append(f"   {label:<17}{entry['delay']:.3f} {into}{entry['pin']} ({entry['cell']})")
    capture = [entry for entry in record["capture"] if entry["text"] not in CHECKS]
    capture_pin = [entry for entry in capture if "pin" in entry]
    capture_time = capture_pin[-1]["time"] if capture_pin else (capture[-1]["time"] if capture else 0.0)
    lines.append(clock_line("capture", capture, capture_time))
    for entry in record["capture"]:
        if entry["text"] in CHECKS:
            lines.append(f"   {entry['text'].rsplit(' ', 2)[1]:<10}{signed(entry['delay'])}")
    lines.append(f"   {'required':<10}{record['required']:.3f}, slack {signed(record['slack'])}")
    return lines


# Wrap a paragraph, leaving tables, comments and literal lines as they are
def wrap(line):
    if line.startswith((" ", "..")) or len(line) <= 100:
        return line
    return textwrap.fill(line, 100, break_long_words=False, break_on_hyphens=False)


def literal(name):
    return f"``{name}``"


# Tell whether a path passes through a partition's abstract view
def through_view(record, view_cell):
    return any(entry.get("cell") == view_cell for entry in record["launch"] + record["data"] + record["capture"])


# Write one check of one session: a table of its worst paths and the stages of each
def check_section(title, check, count, view_cell, underline):
    paths = sorted(check["paths"], key=lambda record: record["slack"])[:count]
    text = [title, underline * len(title), ""]
    text += [".. list-table::", "   :header-rows: 1", "   :widths: 4 36 36 8 8 8", "",
             "   * - Path", "     - Startpoint", "     - Endpoint", "     - Slack (ns)", "     - Arrival (ns)",
             "     - Required (ns)"]
    for number, record in enumerate(paths, 1):
        view = " (view, estimate)" if view_cell and through_view(record, view_cell) else ""
        text += [f"   * - {number}", f"     - {literal(record['startpoint'])}",
                 f"     - {literal(record['endpoint'])}{view}", f"     - {signed(record['slack'])}",
                 f"     - {record['arrival']:.3f}", f"     - {record['required']:.3f}"]
    text.append("")
    for number, record in enumerate(paths, 1):
        text += [f"Path {number}, group {record['path_group']}::", ""] + path_block(record) + [""]
    return text


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


def shown(path):
    absolute = os.path.abspath(path)
    relative = os.path.relpath(absolute, ROOT)
    return absolute if relative.startswith("..") else relative


def fail(text):
    print(f"{NAME}: FAIL {text}", flush=True)
    return 1


def main():
    parser = argparse.ArgumentParser(description="write the worst paths of each level and of flat timing")
    parser.add_argument("--level", action="append", required=True, help="LEVEL=REPORT of worst_paths.tcl")
    parser.add_argument("--flat-report", required=True, help="report of the flat session, written first when "
                        "the flat session's inputs are given")
    parser.add_argument("--top-netlist")
    parser.add_argument("--block-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--block-spef")
    parser.add_argument("--sdc")
    parser.add_argument("--top", default="spike_router")
    parser.add_argument("--instances", default="u_link0 u_link1 u_link2 u_link3")
    parser.add_argument("--view-cell", default="link_partition", help="cell of a partition's view in the top")
    parser.add_argument("--platform-lib", default=str(ROOT / "build/platform/ihp-sg13g2/lib"))
    parser.add_argument("--input", action="append", default=[], help="a level's session input, for the record")
    parser.add_argument("--stage-report", action="append", default=[],
                        help="LEVEL=REPORT of the final timing stage, whose worst slacks must be the same")
    parser.add_argument("--signoff-report", action="append", default=[],
                        help="LEVEL=report.json of the signoff run, whose figures are listed beside")
    parser.add_argument("--run", required=True, help="name of the layouts, such as a release")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    # Every input is there
    try:
        levels = dict(level.split("=", 1) for level in arguments.level)
        stage_reports = dict(level.split("=", 1) for level in arguments.stage_report)
        signoff_reports = dict(level.split("=", 1) for level in arguments.signoff_report)
    except ValueError:
        return fail("levels and stage reports are given as LEVEL=REPORT")
    flat_inputs = {"top netlist": arguments.top_netlist, "partition netlist": arguments.block_netlist,
                   "top SPEF": arguments.top_spef, "partition SPEF": arguments.block_spef,
                   "constraints": arguments.sdc}
    run_flat = any(flat_inputs.values())
    libraries = [str(Path(arguments.platform_lib) / name) for name in CORNERS["slow"]]
    needed = {f"{level} report": report for level, report in levels.items()}
    needed.update({f"input {path}": path for path in arguments.input})
    needed.update({f"{level} stage report": report for level, report in stage_reports.items()})
    needed.update({f"{level} signoff report": report for level, report in signoff_reports.items()})
    if run_flat:
        needed.update({f"flat {what}": path for what, path in flat_inputs.items()})
        needed.update({f"Liberty {Path(library).name}": library for library in libraries})
    else:
        needed["flat report"] = arguments.flat_report
    missing = [f"{what} ({path})" for what, path in needed.items() if not path or not Path(path).is_file()]
    if missing:
        for item in missing:
            print(f"{NAME}: missing {item}")
        return fail("cannot run without " + ", ".join(item.split(" (")[0] for item in missing))

    # Time the top with its partitions flat, as the flat timing check does
    if run_flat:
        report = Path(arguments.flat_report)
        report.parent.mkdir(parents=True, exist_ok=True)
        report.unlink(missing_ok=True)
        more = f"source {ROOT / 'scripts/worst_paths.tcl'}\n"
        script = session_script(libraries, arguments.top_netlist, arguments.block_netlist, arguments.top_spef,
                                arguments.block_spef, arguments.instances, arguments.top, arguments.sdc, more)
        if more not in script:
            return fail("the flat timing session has changed its last line, so the worst paths were not added")
        session = report.with_suffix(".tcl")
        session.write_text(script)
        print(f"{NAME}: timing flat at slow ({session})", flush=True)
        environment = {key: value for key, value in os.environ.items() if key != "STAGE_INPUT"}
        environment["STAGE_OUTPUT"] = str(report)
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(session)], cwd=ROOT,
                                    env=environment, capture_output=True, text=True, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            return fail(f"the flat session ran past {arguments.timeout} s")
        log = result.stdout + result.stderr
        report.with_suffix(".log").write_text(log)
        annotation = re.findall(r"^unannotated drivers with loads (\d+),", log, re.M)
        if result.returncode != 0 or "session done" not in log or len(annotation) != 1:
            errors = [line for line in log.splitlines() if line.startswith("Error")]
            return fail(f"the flat session stopped ({' '.join(errors[:3]) or result.returncode}), "
                        f"log {report.with_suffix('.log')}")
        if annotation[0] != "0":
            return fail(f"the flat session left {annotation[0]} drivers with loads without parasitics")

    # Read every report
    sessions = {}
    for name, report in list(levels.items()) + [("flat", arguments.flat_report)]:
        try:
            sessions[name] = parse_report(report)
        except (Unparsed, OSError) as error:
            return fail(str(error))
        checks = sessions[name][0]
        for check, count in (("setup", SETUP_PATHS), ("hold", 1)):
            paths = checks[check]["paths"]
            if len(paths) < count:
                return fail(f"{name} {check}: {len(paths)} paths in {report}, {count} needed")
            worst = min(record["slack"] for record in paths)
            if abs(worst - checks[check]["worst"]) > 0.0006:
                return fail(f"{name} {check}: the worst path's slack {worst:.3f} ns is not the session's worst "
                            f"slack {checks[check]['worst']:.4f} ns")
            read = "1 path" if len(paths) == 1 else f"{len(paths)} paths"
            print(f"{NAME}: {name} {check} worst slack {worst:+.3f} ns, {read} read from {report}")

    # Check that the levels' worst slacks are the final timing stage's, and read signoff's beside them
    agreement = []
    for level, report in stage_reports.items():
        found = dict(re.findall(r"^timing: func slow (setup|hold) WNS (\S+) ns", Path(report).read_text(), re.M))
        figures = {}
        if level in signoff_reports:
            try:
                figures = json.loads(Path(signoff_reports[level]).read_text())["figures"]
            except (ValueError, KeyError, TypeError) as error:
                return fail(f"{level}: no figures in {signoff_reports[level]} ({error})")
        for check in ("setup", "hold"):
            if level not in sessions or check not in found:
                return fail(f"{level} {check}: no session, or no func slow WNS line in {report}")
            ours = min(record["slack"] for record in sessions[level][0][check]["paths"])
            if abs(float(found[check]) - ours) > 0.0005:
                return fail(f"{level} {check}: worst slack {ours:+.3f} ns here, {found[check]} ns in {report}")
            print(f"{NAME}: {level} {check} worst slack the same as in {report}")
            signoff = "not read"
            if figures:
                key = f"{check}_slack_func_slow_1p08V_125C_ns"
                if not isinstance(figures.get(key), (int, float)):
                    return fail(f"{level} {check}: no figure {key} in {signoff_reports[level]}")
                signoff = signed(figures[key])
            agreement.append((level, check, ours, float(found[check]), signoff))

    # Write the record
    heading = f"Worst paths of {arguments.run}"
    text = [heading, "=" * len(heading), "",
            ".. Generated by make worst-paths from scripts/worst_paths.py and scripts/worst_paths.tcl. Rerun it "
            "rather than editing this file.", "",
            f"These are the paths that limit the router clock on the layouts of {arguments.run}, at the slow "
            "corner in the functional mode. ``make worst-paths`` generated this file, with ``WORST_PATHS_RUN`` "
            "naming the layouts. It times each level alone and the top with its four partitions flat, and "
            "lists each session's worst setup and hold paths.", "",
            ".. list-table::", "   :header-rows: 1", "   :widths: 16 8 34 8 34", "",
            "   * - Session", "     - Setup (ns)", "     - Worst setup endpoint", "     - Hold (ns)",
            "     - Worst hold endpoint"]
    for name, (checks, warnings) in sessions.items():
        worst = {check: min(checks[check]["paths"], key=lambda record: record["slack"]) for check in checks}
        text += [f"   * - {'flat' if name == 'flat' else literal(name)}",
                 f"     - {signed(worst['setup']['slack'])}", f"     - {literal(worst['setup']['endpoint'])}",
                 f"     - {signed(worst['hold']['slack'])}", f"     - {literal(worst['hold']['endpoint'])}"]
    text += ["",
             "Each level is timed in the session of its final timing stage (``6_3_timing_func_slow``), on its "
             "final database with the extraction at slow. In the top's session the partitions are their "
             "Liberty views, so a path there through a partition pin is an estimate and is marked in its table. "
             "The flat session is that of ``make check-flat-timing``, on signoff's netlists and extraction of "
             "both levels with the top's functional constraints. Signoff gives the sign-off figures, and this "
             "file records the paths behind them.", ""]
    if agreement:
        text += ["The script checks that each level's worst slacks are those of its final timing stage's report "
                 "(``build/LEVEL/reports/6_3_timing_func_slow.rpt``). Signoff's figures at slow in the functional "
                 "mode (``build/LEVEL/signoff_full/report.json``), timed on its own extraction, are listed "
                 "beside them.", "",
                 ".. list-table::", "   :header-rows: 1", "   :widths: 25 15 20 20 20", "",
                 "   * - Level", "     - Check", "     - This record (ns)", "     - Final timing stage (ns)",
                 "     - Signoff (ns)"]
        for level, check, slack, stage, signoff in agreement:
            text += [f"   * - ``{level}``", f"     - {check}", f"     - {signed(slack)}", f"     - {signed(stage)}",
                     f"     - {signoff}"]
        text.append("")
    text += ["Times are in ns. A level lists its five worst setup endpoints and its worst hold endpoint across "
             "every path group, and the flat session lists its worst of each. The launch line of a path gives "
             "the clock edge, the clock network delay and any input delay up to the pin where data starts. A "
             "cell's delay is counted at its output pin, and a wire's at the input pin that it feeds. The three "
             "largest of each are listed. The capture line gives the edge, the network delay, the uncertainty "
             "and the reconvergence pessimism at the capturing pin. The typical and fast corners and the shift "
             "mode are not in this file.", "",
             "Inputs, with the first 16 digits of their SHA-256:", "",
             ".. list-table::", "   :header-rows: 1", "   :widths: 70 30", "", "   * - File", "     - SHA-256"]
    inputs = list(arguments.input)
    if run_flat:
        inputs += [arguments.top_netlist, arguments.block_netlist, arguments.top_spef, arguments.block_spef]
    for path in inputs:
        text += [f"   * - ``{shown(path)}``", f"     - ``{checksum(path)}``"]
    text.append("")
    for name, (checks, warnings) in sessions.items():
        title = "Flat, the top with its four partitions" if name == "flat" else f"``{name}``"
        text += [title, "-" * len(title), ""]
        if warnings:
            text += ["The session warned: " + " ".join(warnings), ""]
        view_cell = arguments.view_cell if name != "flat" else None
        text += check_section("Setup", checks["setup"], 1 if name == "flat" else SETUP_PATHS, view_cell, "~")
        text += check_section("Hold", checks["hold"], 1, view_cell, "~")
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(wrap(line) for line in text).rstrip() + "\n")
    print(f"{NAME}: wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
