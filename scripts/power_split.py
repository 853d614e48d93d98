#!/usr/bin/env python3
"""Power by level and group"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_flat_timing import SESSION  # noqa: E402
from check_tally import Tally  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
NAME = "power split"
GROUPS = ["clock", "registers", "logic", "SRAMs"]
ACTIVITY_SHARE = 0.95
LIBRARIES = ["sg13g2_stdcell_typ_1p20V_25C.lib", "RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"]

# Dump every toggle of the design under the bench, for the run's whole length
DUMP = """module power_dump;
  initial begin
    $dumpfile("@SAIF@");
    $dumpvars(0, @SCOPE@);
  end
endmodule
"""

# Power of every leaf instance at typical, from the workload's toggles on both levels' wires
# The flat timing check's session links both levels and annotates their wires first. An instance
# goes to the first group that fits, in OpenSTA's own order: SRAM, a driver of the clock network,
# register, and logic. The sums are then held against OpenSTA's design totals.
CELL_GROUP = r"""
proc cell_group {cell registers} {
  set master [get_property [get_property $cell liberty_cell] name]
  if {$master eq "link_partition"} {
    return partition
  }
  if {[string match "@SRAM@" $master]} {
    return SRAMs
  }
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return clock
    }
  }
  return [expr {[dict exists $registers [get_full_name $cell]] ? "registers" : "logic"}]
}
"""

POWER = CELL_GROUP + r"""
read_saif -scope @SAIF_SCOPE@ @SAIF@
report_activity_annotation
report_power -digits 4

set scene [sta::cmd_scene]
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set totals [dict create]
set leaves 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr leaves
  set name [get_full_name $cell]
  set level top
  foreach instance {@INSTANCES@} {
    if {[string first "$instance/" $name] == 0} {
      set level $instance
    }
  }
  set group [cell_group $cell $registers]
  lassign [sta::instance_power $cell $scene] internal switching leakage total
  foreach {part value} [list internal $internal switching $switching leakage $leakage total $total] {
    set key "$level $group $part"
    set sum [expr {[dict exists $totals $key] ? [dict get $totals $key] : 0.0}]
    dict set totals $key [expr {$sum + $value}]
  }
}
puts "leaf instances $leaves"
dict for {key value} $totals {
  puts "split [join $key { }] [format %.6e $value]"
}
set design [sta::design_power $scene]
foreach group {total registers logic clock SRAMs pad} index {0 4 8 12 16 20} {
  puts "design $group [format %.6e [lindex $design [expr {$index + 3}]]]"
}
puts "session done"
"""


def run(command, log, cwd, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


# Write a file only when its text changes, so that a kept bench stays newer than its sources
def write_changed(path, text):
    if not path.is_file() or path.read_text() != text:
        path.write_text(text)


# Kit models that Verilator can run: the timing checks' delayed copies of each pin are the pin
# itself, because Verilator ignores specify blocks and would leave those copies undriven
def cell_models(work):
    libs = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref"
    cells = libs / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    models = [libs / "sg13g2_stdcell/verilog/sg13g2_udp.v",
              libs / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
              libs / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    missing = [str(path) for path in [cells, *models] if not path.is_file()]
    if missing:
        raise FileNotFoundError(" ".join(missing))
    text, count = re.subn(r"\bdelayed_(\w+)", r"\1", cells.read_text())
    if count == 0:
        raise ValueError(f"no delayed pin found in {cells}")
    copy = work / "sg13g2_stdcell_undelayed.v"
    write_changed(copy, text)
    print(f"{NAME}: run-time copy of the cell models, {count} delayed pins joined to their pins")
    return [copy, *models]


# Verilator's command for the bench around netlists
# Compile without optimization, because at Verilator's default the C++ of the flat netlist takes
# over an hour to build and the workload is short. Trace names that begin with an underscore too,
# because Verilator hides them by default and synthesis names most gates that way.
def bench_command(folder, threads, bench, sources):
    return ["verilator", "--binary", "--timing", "--trace-saif", "-j", str(threads), "--build-jobs", str(threads),
            "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "--trace-underscore",
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "-DFUNCTIONAL",
            "--timescale", bench.get("timescale", "1ns/1ps"), "-Mdir", str(folder), "-o", "bench",
            *map(str, sources)]


# Keep the bench's own scope alone, without the simulator's unnamed scopes
# Verilator writes the bench's package as a second top scope, and names a primitive's scope
# with a leading $, and OpenSTA's reader refuses both.
def bench_scope(saif, top, target):
    kept = []
    skipping = None
    found = False
    with open(saif) as source:
        for line in source:
            if skipping is not None:
                if line.rstrip("\n") == skipping:
                    skipping = None
                continue
            words = line.split()
            if len(words) == 2 and words[0] == "(INSTANCE":
                depth = len(line) - len(line.lstrip(" "))
                if (depth == 1 and words[1] != top) or words[1].startswith("$"):
                    skipping = " " * depth + ")"
                    continue
                found = found or depth == 1
            kept.append(line)
    if not found:
        raise ValueError(f"no scope {top} at the top of {saif}")
    target.write_text("".join(kept))
    print(f"{NAME}: activity of {top} alone in {target}")
    return target


def main():
    parser = argparse.ArgumentParser(description="power of the block at typical from the workload, by level and group")
    parser.add_argument("--design", default=str(ROOT / "designs/spike_router.json"),
                        help="design JSON that names the bench and its runs")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="typical SPEF of the top")
    parser.add_argument("--block-spef", required=True, help="typical SPEF of the partition")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--top", default="spike_router")
    parser.add_argument("--instances", default="u_link0 u_link1 u_link2 u_link3")
    parser.add_argument("--workload", default="+test=workload", help="plusargs of the bench's workload run")
    parser.add_argument("--platform-lib", default=str(ROOT / "build/platform/ihp-sg13g2/lib"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", required=True, help="folder for the build, the activity and the report")
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--partition-limit", type=float, help="mW that every partition instance must stay within")
    parser.add_argument("--top-run", help="report.json of the top's signoff run")
    parser.add_argument("--partition-run", help="report.json of the partition's signoff run")
    arguments = parser.parse_args()

    tally = Tally(NAME)
    verdicts = []

    # Print and count each verdict, and keep it for the report
    def verdict(ok, text):
        tally.verdict(ok, text)
        verdicts.append(f"{'pass' if ok else 'FAIL'} {text}")

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Every input must be there
    needed = {"design": arguments.design, "top netlist": arguments.top_netlist,
              "partition netlist": arguments.block_netlist, "top SPEF": arguments.top_spef,
              "partition SPEF": arguments.block_spef, "constraints": arguments.sdc}
    for name in LIBRARIES:
        needed[name] = str(Path(arguments.platform_lib) / name)
    missing = [f"{what} ({path})" for what, path in needed.items() if not Path(path).is_file()]
    for tool in ("verilator", "sta"):
        if shutil.which(tool) is None:
            missing.append(f"tool {tool}")
    if missing:
        for item in missing:
            print(f"{NAME}: missing {item}")
        verdict(False, "cannot run: " + ", ".join(item.split(" (")[0] for item in missing))
        return tally.finish()
    design = json.loads(Path(arguments.design).read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]

    # Build the bench around both final netlists
    try:
        models = cell_models(out)
    except (FileNotFoundError, ValueError) as error:
        verdict(False, f"kit models: {error}")
        return tally.finish()
    saif = out / "workload.saif"
    dump = out / "power_dump.sv"
    write_changed(dump, DUMP.replace("@SAIF@", str(saif)).replace("@SCOPE@", f"{bench['top']}.dut"))
    binary = out / "obj" / "bench"
    command = bench_command(out / "obj", arguments.threads, bench,
                            [ROOT / name for name in bench["files"]] + [dump, arguments.top_netlist,
                                                                        arguments.block_netlist, *models])
    inputs = [ROOT / name for name in bench["files"]] + [Path(arguments.top_netlist), Path(arguments.block_netlist),
                                                          *models, dump]
    if binary.is_file() and binary.stat().st_mtime > max(path.stat().st_mtime for path in inputs):
        print(f"{NAME}: the bench is newer than every source, kept ({binary})")
        code = 0
    else:
        print(f"{NAME}: building the bench around the final netlists", flush=True)
        code = run(command, out / "build.log", ROOT, arguments.timeout)
    if code != 0 or not binary.is_file():
        verdict(False, f"the bench did not build (verilator code {code}, log {out / 'build.log'})")
        return tally.finish()

    # Run the workload and keep its toggles
    saif.unlink(missing_ok=True)
    plusargs = arguments.workload.split() + [f"+period_ns={period}"]
    print(f"{NAME}: running {' '.join(plusargs)}", flush=True)
    code = run([str(binary), *plusargs], out / "workload.log", ROOT, arguments.timeout)
    log = (out / "workload.log").read_text()
    for line in log.splitlines():
        if line.startswith("FIGURE") or line.startswith("BENCH"):
            print(f"{NAME}: bench: {line}")
    verdict(code == 0 and re.search(r"^BENCH PASS", log, re.M) is not None and "BENCH FAIL" not in log,
            f"the workload passes on the final netlists (log {out / 'workload.log'})")
    if not saif.is_file() or saif.stat().st_size == 0:
        verdict(False, f"the workload wrote no activity ({saif})")
        return tally.finish()
    try:
        design_saif = bench_scope(saif, bench["top"], out / "design.saif")
    except ValueError as error:
        verdict(False, f"activity: {error}")
        return tally.finish()

    # Time and weigh the block flat at typical with that activity
    script = (SESSION.replace('puts "session done"\n', POWER)
              .replace("@LIBRARIES@", " ".join(needed[name] for name in LIBRARIES))
              .replace("@TOP_NETLIST@", arguments.top_netlist)
              .replace("@BLOCK_NETLIST@", arguments.block_netlist)
              .replace("@TOP_SPEF@", arguments.top_spef)
              .replace("@BLOCK_SPEF@", arguments.block_spef)
              .replace("@INSTANCES@", arguments.instances)
              .replace("@TOP@", arguments.top).replace("@SDC@", arguments.sdc)
              .replace("@SAIF_SCOPE@", f"{bench['top']}/dut").replace("@SAIF@", str(design_saif))
              .replace("@SRAM@", "RM_IHPSG13_*"))
    session = out / "power.tcl"
    session.write_text(script)
    print(f"{NAME}: weighing the block at typical", flush=True)
    code = run(["sta", "-no_init", "-no_splash", "-exit", str(session)], out / "power.log", ROOT, arguments.timeout)
    log = (out / "power.log").read_text()
    if code != 0 or "session done" not in log:
        errors = [line for line in log.splitlines() if line.startswith("Error")]
        verdict(False, f"the power session stopped ({' '.join(errors[:3]) or code}, log {out / 'power.log'})")
        return tally.finish()

    # Both levels' wires annotated, and most pins given the workload's activity
    wires = re.search(r"^unannotated drivers with loads (\d+), without (\d+)$", log, re.M)
    verdict(wires is not None and wires.group(1) == "0", "every driver with loads annotated from the SPEF of its level"
            + (f", {wires.group(1)} not" if wires and wires.group(1) != "0" else "" if wires else ", no count"))
    from_saif = re.findall(r"^saif\s+(\d+)$", log, re.M)
    without = re.findall(r"^unannotated\s+(\d+)$", log, re.M)
    if not from_saif or not without:
        verdict(False, "no activity annotation count in the power log")
        return tally.finish()
    share = int(from_saif[-1]) / max(1, int(from_saif[-1]) + int(without[-1]))
    verdict(share >= ACTIVITY_SHARE, f"{100 * share:.1f}% of the pins take their activity from the workload "
            f"({from_saif[-1]} of {int(from_saif[-1]) + int(without[-1])}), at least {100 * ACTIVITY_SHARE:.0f}%")

    # Read the split and the design totals
    split = {}
    for line in log.splitlines():
        if line.startswith("split "):
            fields = line.split()
            if len(fields) != 5:
                verdict(False, f"unparsed line in the power log: {line}")
                return tally.finish()
            split[tuple(fields[1:4])] = float(fields[4])
    design_totals = dict((fields[1], float(fields[2])) for fields in
                         (line.split() for line in log.splitlines() if line.startswith("design ")))
    if not split or "total" not in design_totals:
        verdict(False, "the power session gave no split or no design total")
        return tally.finish()

    # The split must add up to OpenSTA's own groups
    levels = ["top", *arguments.instances.split()]
    for group in GROUPS:
        summed = sum(split.get((level, group, "total"), 0.0) for level in levels)
        reference = design_totals.get(group, 0.0)
        close = abs(summed - reference) <= max(0.01 * abs(reference), 1e-9)
        verdict(close, f"{group}: {summed * 1e3:.3f} mW over the levels, OpenSTA's group {reference * 1e3:.3f} mW")
    whole = sum(split.get((level, group, "total"), 0.0) for level in levels for group in GROUPS)
    verdict(abs(whole - design_totals["total"]) <= 0.01 * design_totals["total"],
            f"total {whole * 1e3:.3f} mW over the levels and groups, OpenSTA's {design_totals['total'] * 1e3:.3f} mW")

    # Hold every partition instance to its limit, since signoff's partition run weighs u_link0 alone
    if arguments.partition_limit is not None:
        for instance in arguments.instances.split():
            value = sum(split.get((instance, group, "total"), 0.0) for group in GROUPS) * 1e3
            verdict(value <= arguments.partition_limit,
                    f"{instance}: {value:.3f} mW against {arguments.partition_limit:.1f} mW")

    # State the top's own share in signoff's terms: the top's run less four partition runs
    share_line = None
    if arguments.top_run or arguments.partition_run:
        try:
            top_run = json.loads(Path(arguments.top_run).read_text())["figures"]["power_mw"]
            partition_run = json.loads(Path(arguments.partition_run).read_text())["figures"]["power_mw"]
        except (TypeError, OSError, KeyError, ValueError) as error:
            verdict(False, f"the signoff runs' power figures cannot be read ({error})")
            return tally.finish()
        count = len(arguments.instances.split())
        share_line = (f"Signoff: the top's run {top_run:.3f} mW, the partition's run {partition_run:.3f} mW, "
                      f"so the top's own share is {top_run - count * partition_run:.3f} mW.")
        print(f"{NAME}: {share_line}")

    # Write the table, what it rests on, and every verdict
    duration = re.search(r"^\(DURATION (\d+)\)", design_saif.read_text()[:2000], re.M)
    bench_lines = [line for line in (out / "workload.log").read_text().splitlines()
                   if re.match(r"FIGURE (events_per_cycle|latency_cycles|cycles) |BENCH (PASS|FAIL) workload:", line)]
    report = [f"Power of {arguments.top} at typical (1.20 V, 25 C), functional mode, in mW",
              "",
              f"{'level':10}" + "".join(f"{group:>12}" for group in GROUPS) + f"{'total':>12}"]
    for level in levels:
        values = [split.get((level, group, "total"), 0.0) * 1e3 for group in GROUPS]
        report.append(f"{level:10}" + "".join(f"{value:12.3f}" for value in values) + f"{sum(values):12.3f}")
    columns = [sum(split.get((level, group, "total"), 0.0) for level in levels) * 1e3 for group in GROUPS]
    report.append(f"{'block':10}" + "".join(f"{value:12.3f}" for value in columns) + f"{sum(columns):12.3f}")
    parts = {part: sum(value for key, value in split.items() if key[2] == part) * 1e3
             for part in ("internal", "switching", "leakage")}
    report += ["",
               f"Internal {parts['internal']:.3f} mW, switching {parts['switching']:.3f} mW, "
               f"leakage {parts['leakage']:.3f} mW, at {design['clocks'][0]['port']} {period} ns.",
               f"Activity of the bench run '{arguments.workload}' over its whole length"
               + (f" ({int(duration.group(1)) / 1e6:.1f} us)" if duration else "")
               + ", simulated without delays, so glitches are not counted.",
               f"Bench: {'; '.join(bench_lines) or 'no figures printed'}",
               f"Top netlist {arguments.top_netlist}, partition netlist {arguments.block_netlist}",
               f"SPEF {arguments.top_spef} and {arguments.block_spef}",
               f"Activity {design_saif}",
               *([share_line] if share_line else []),
               ""]
    report += verdicts
    report.append(f"{tally.passed} passed, {tally.failed} failed")
    (out / "report.txt").write_text("\n".join(report) + "\n")
    for line in report[2:2 + len(levels) + 2]:
        print(f"{NAME}: {line}")
    print(f"{NAME}: report in {out / 'report.txt'}")
    return tally.finish()


if __name__ == "__main__":
    sys.exit(main())
