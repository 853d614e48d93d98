#!/usr/bin/env python3
"""Power estimate at the clock tree stage"""

import argparse
import contextlib
import hashlib
import io
import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_flat_timing import SESSION as FLAT  # noqa: E402
from check_tally import Tally  # noqa: E402
from power_split import CELL_GROUP, DUMP, GROUPS, bench_command, bench_scope, cell_models, run, write_changed  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
NAME = "power estimate"
ACTIVITY_SHARE = 0.95
LEVELS = ["link_partition", "spike_router"]
INSTANCES = ["u_link0", "u_link1", "u_link2", "u_link3"]
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
CORNER_LIBRARIES = {
    "slow": ["sg13g2_stdcell_slow_1p08V_125C.lib", f"{SRAM}_slow_1p08V_125C.lib"],
    "typ": ["sg13g2_stdcell_typ_1p20V_25C.lib", f"{SRAM}_typ_1p20V_25C.lib"],
    "fast": ["sg13g2_stdcell_fast_1p32V_m40C.lib", f"{SRAM}_fast_1p32V_m55C.lib"],
}

# Release 1.3's final figures at typical on the workload, in mW
# Signoff measures the partition on u_link0 alone (8.509) and the block in the top's run (56.05),
# so the top's own share in signoff's terms is 56.05 less four partitions. The groups are the
# power split's on the final netlists (make power-split), the top's row and the block's row; a
# partition's groups are the block's less the top's, over four.
FINAL = {
    "release": "1.3",
    "signoff": {"link_partition": 8.509, "spike_router": 22.01, "block": 56.05},
    "split": {
        "spike_router": {"clock": 9.391, "registers": 7.822, "logic": 3.777, "SRAMs": 1.002},
        "block": {"clock": 25.424, "registers": 19.062, "logic": 7.116, "SRAMs": 4.337},
    },
}

# Write the netlist of a stage database, without filler
NETLIST = """read_db @ODB@
write_verilog -remove_cells {@FILL@} @NETLIST@
puts "netlist done"
"""

# Weigh one level at typical with the workload's activity, then repair hold and weigh it again
# Every corner is loaded as in the stage, so hold repair sees slow and fast (and typical, which
# never binds ahead of fast). An instance goes to the first group that fits, in OpenSTA's order:
# SRAM, a driver of the clock network, register, and logic.
# The top is weighed in a flat session instead (FLAT_POWER), because OpenSTA propagates no activity
# from a macro's outputs: behind the partitions' views, 6,543 of the top's pins kept none although
# the workload annotated them, and the top's logic on release 1.3's final database read 1.55 mW
# against the power split's 3.78 mW. Here the top's session writes its wires and repair for it.
SESSION = CELL_GROUP + r"""
define_corners slow typ fast
foreach {corner libraries} {@LIBRARIES@} {
  foreach library $libraries {
    read_liberty -corner $corner $library
  }
}
read_db @ODB@
set block [ord::get_db_block]
set scan_free 1
set ::clock_tree_built 1
read_sdc @SDC@
set_propagated_clock [all_clocks]
set_dont_use {@DONT_USE@}
puts "estimate: read @ODB@"

# Annotate the wires as the stage does, or from extraction
@WIRES@

set scene [sta::find_scene typ]
set fast [sta::find_scene fast]
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

# Sum the power of every leaf instance by group, and of the named instances apart
proc weigh {run scope {marked {}}} {
  global scene registers
  set totals [dict create]
  set leaves 0
  foreach cell [get_cells *] {
    incr leaves
    set name [get_full_name $cell]
    set group [cell_group $cell $registers]
    lassign [sta::instance_power $cell $scene] internal switching leakage total
    set keys [list $group]
    if {[dict exists $marked $name]} {
      lappend keys hold
    }
    foreach key $keys {
      foreach {part value} [list internal $internal switching $switching leakage $leakage total $total] {
        dict set totals "$key $part" [expr {[dict exists $totals "$key $part"] ? [dict get $totals "$key $part"] + $value : $value}]
      }
    }
  }
  puts "leaves $run $scope $leaves"
  dict for {key value} $totals {
    puts "split $run $scope $key [format %.6e $value]"
  }
  set design [sta::design_power $scene]
  puts "design $run $scope [format %.6e [lindex $design 3]]"
}

# Read one scope's activity and count what it annotates
proc annotate {run scope} {
  read_saif -scope @BENCH@/$scope @SAIF@
  sta::redirect_string_begin
  report_activity_annotation
  set text [sta::redirect_string_end]
  puts $text
  if {![regexp -line {^saif\s+(\d+)$} $text -> annotated] || ![regexp -line {^unannotated\s+(\d+)$} $text -> missing]} {
    puts "activity $run $scope unparsed"
    return
  }
  puts "activity $run $scope $annotated $missing"
}

@WEIGH@
puts "hold before [sta::format_time [sta::worst_slack_scene $fast min] 4]"

# Repair hold as the stage does, and weigh again with the new cells
@HOLD@

puts "session done"
"""

HOLD = r"""
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin @HOLD_MARGIN@ -setup_margin @SETUP_MARGIN@
set added [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict set added [$inst getName] [[$inst getMaster] getName]
  }
}
set masters [dict create]
dict for {name master} $added {
  dict incr masters $master
}
puts "hold cells [dict size $added] [dict size $before] [llength [$block getInsts]]"
dict for {master count} $masters {
  puts "hold master $master $count"
}
puts "hold after [sta::format_time [sta::worst_slack_scene $fast min] 4]"
@AFTER@
"""

# Weigh each scope as the stage left it, in the partition's own session
PARTITION_WEIGH = """foreach scope {@SCOPES@} {
  annotate stage $scope
  if {$scope eq [lindex {@SCOPES@} 0]} {
    report_power -scene typ -digits 4
  }
  weigh stage $scope
}
"""

# Weigh the hold cells as well
PARTITION_AFTER = """foreach scope {@SCOPES@} {
  annotate repaired $scope
  weigh repaired $scope $added
}
"""

# Keep the repaired top for the flat session: its netlist, its wires and its new cells
TOP_AFTER = """set stream [open @OUT@/hold_cells.txt w]
puts $stream [join [dict keys $added] "\\n"]
close $stream
write_verilog -remove_cells {@FILL@} @OUT@/repaired.v
estimate_parasitics -placement -spef_file @OUT@/repaired.spef
"""

# Weigh the top with its partitions flat at typical, each level on its own wires, as the power
# split does; the hold cells named in a file are summed apart
FLAT_POWER = CELL_GROUP + r"""
read_saif -scope spike_router_tb/dut @SAIF@
sta::redirect_string_begin
report_activity_annotation
set text [sta::redirect_string_end]
puts $text
if {[regexp -line {^saif\s+(\d+)$} $text -> annotated] && [regexp -line {^unannotated\s+(\d+)$} $text -> missing]} {
  puts "activity @RUN@ dut $annotated $missing"
} else {
  puts "activity @RUN@ dut unparsed"
}
set marked [dict create]
if {"@MARKED@" ne ""} {
  set stream [open @MARKED@]
  foreach name [split [read $stream] "\n"] {
    if {$name ne ""} {
      dict set marked $name 1
    }
  }
  close $stream
}
set scene [sta::cmd_scene]
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set totals [dict create]
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set name [get_full_name $cell]
  set scope dut
  foreach instance {@INSTANCES@} {
    if {[string first "$instance/" $name] == 0} {
      set scope dut/$instance
    }
  }
  set group [cell_group $cell $registers]
  lassign [sta::instance_power $cell $scene] internal switching leakage total
  set keys [list "$scope $group"]
  if {[dict exists $marked $name]} {
    lappend keys "$scope hold"
  }
  foreach key $keys {
    foreach {part value} [list internal $internal switching $switching leakage $leakage total $total] {
      dict set totals "$key $part" [expr {[dict exists $totals "$key $part"] ? [dict get $totals "$key $part"] + $value : $value}]
    }
  }
}
dict for {key value} $totals {
  puts "split @RUN@ $key [format %.6e $value]"
}
puts "design @RUN@ all [format %.6e [lindex [sta::design_power $scene] 3]]"
puts "session done"
"""


# Read variables of a makefile: NAME = value, NAME := value and NAME += value, after joining
# continued lines; KEY=VALUE words of a variable are read with settings()
def make_variables(path):
    text = Path(path).read_text().replace("\\\n", " ")
    variables = {}
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*(\+=|:=|\?=|=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        value = value.split("#")[0].strip()
        if operator == "+=" and name in variables:
            variables[name] += " " + value
        elif operator != "?=" or name not in variables:
            variables[name] = value
    return variables


def settings(words):
    return dict(word.split("=", 1) for word in words.split() if "=" in word)


# The tree stage's hold margin, setup margin and cells kept out, by level
def flow_settings(level, root):
    platform = make_variables(root / "build/platform/ihp-sg13g2/config.mk")
    if level == "link_partition":
        config = make_variables(root / "flow/link_partition/config.mk")
        found = {"hold margin": config.get("HOLD_SLACK_MARGIN"), "setup margin": config.get("TREE_SETUP_MARGIN")}
    else:
        tree = settings(make_variables(root / "flow/spike_router/top.mk").get("TOP_CTS_SETTINGS", ""))
        found = {"hold margin": tree.get("HOLD_SLACK_MARGIN"), "setup margin": tree.get("TREE_SETUP_MARGIN")}
    found["cells kept out"] = platform.get("DONT_USE_CELLS")
    found["filler"] = make_variables(root / f"flow/{level}/config.mk").get("FILL_CELLS")
    return found


def digest(*paths):
    hashed = hashlib.sha256()
    for path in paths:
        hashed.update(Path(path).read_bytes())
    return hashed.hexdigest()[:12]


# Write the stage's netlist, keeping the old file when nothing changed
def write_netlist(odb, target, filler, timeout):
    scratch = target.with_suffix(".partial.v")
    script = target.with_suffix(".tcl")
    script.write_text(NETLIST.replace("@ODB@", str(odb)).replace("@FILL@", filler).replace("@NETLIST@", str(scratch)))
    code = run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], target.with_suffix(".log"), ROOT, timeout)
    if code != 0 or not scratch.is_file() or "netlist done" not in target.with_suffix(".log").read_text():
        return f"write_verilog stopped (code {code}, log {target.with_suffix('.log')})"
    write_changed(target, scratch.read_text())
    scratch.unlink()
    return None


def bench_sources():
    return [ROOT / name for name in json.loads((ROOT / "designs/spike_router.json").read_text())["bench"]["files"]]


# Run the bench's workload on a top netlist and a partition netlist, and keep its activity
# The folder is named by the content of both netlists and the bench, so a rerun or another level
# that needs the same pair takes the activity already made.
def simulate(top_netlist, block_netlist, work, jobs, timeout):
    design = json.loads((ROOT / "designs/spike_router.json").read_text())
    bench = design["bench"]
    sources = bench_sources()
    work.mkdir(parents=True, exist_ok=True)
    label = f"simulation {work.name}"
    saif = work / "workload.saif"
    design_saif = work / "design.saif"
    log = work / "workload.log"
    binary = work / "obj" / "bench"
    if (design_saif.is_file() and binary.is_file() and design_saif.stat().st_mtime > binary.stat().st_mtime
            and log.is_file() and re.search(r"^BENCH PASS", log.read_text(), re.M)):
        print(f"{NAME}: {label}: activity kept from an earlier run ({design_saif})", flush=True)
        return design_saif, None
    # Print the kit models' line under this script's name
    text = io.StringIO()
    with contextlib.redirect_stdout(text):
        models = cell_models(work)
    for line in text.getvalue().splitlines():
        print(f"{NAME}: {label}: {line.split(': ', 1)[-1]}", flush=True)
    dump = work / "power_dump.sv"
    write_changed(dump, DUMP.replace("@SAIF@", str(saif)).replace("@SCOPE@", f"{bench['top']}.dut"))
    inputs = sources + [Path(top_netlist), Path(block_netlist), *models, dump]
    if binary.is_file() and binary.stat().st_mtime > max(path.stat().st_mtime for path in inputs):
        print(f"{NAME}: {label}: bench kept ({binary})", flush=True)
    else:
        command = bench_command(work / "obj", jobs, bench, [*sources, dump, top_netlist, block_netlist, *models])
        print(f"{NAME}: {label}: building the bench around {Path(top_netlist).name} and {Path(block_netlist).name}",
              flush=True)
        code = run(command, work / "build.log", ROOT, timeout)
        if code != 0 or not binary.is_file():
            return None, f"the bench did not build (verilator code {code}, log {work / 'build.log'})"
    saif.unlink(missing_ok=True)
    plusargs = ["+test=workload", f"+period_ns={design['clocks'][0]['period_ns']}"]
    print(f"{NAME}: {label}: running {' '.join(plusargs)}", flush=True)
    code = run([str(binary), *plusargs], log, ROOT, timeout)
    text = log.read_text()
    if code != 0 or not re.search(r"^BENCH PASS", text, re.M) or "BENCH FAIL" in text:
        return None, f"the workload failed on these netlists (code {code}, log {log})"
    if not saif.is_file() or saif.stat().st_size == 0:
        return None, f"the workload wrote no activity ({saif})"
    try:
        bench_scope(saif, bench["top"], design_saif)
    except ValueError as error:
        return None, f"activity: {error}"
    saif.unlink()
    return design_saif, None


# One level's estimate on one database, from netlist to the session's figures
class Estimate:
    def __init__(self, level, odb, out, arguments, spef=None, saif=None):
        self.level = level
        self.odb = Path(odb).resolve()
        self.out = Path(out).resolve()
        self.arguments = arguments
        self.spef = spef
        self.saif = Path(saif).resolve() if saif else None
        self.reference = Path(arguments.reference).resolve()
        self.pairs = None

    # List what is missing and find the flow's settings
    def check(self):
        platform_lib = Path(self.arguments.platform_lib)
        needed = {"stage database": self.odb, "constraints": ROOT / f"constraints/{self.level}.func.sdc",
                  "bench description": ROOT / "designs/spike_router.json",
                  "wire model": ROOT / "build/platform/ihp-sg13g2/setRC.tcl"}
        for corner, names in CORNER_LIBRARIES.items():
            for name in names:
                needed[f"{corner} Liberty {name}"] = platform_lib / name
        if self.level == "spike_router":
            for corner in CORNER_LIBRARIES:
                needed[f"partition {corner} view"] = Path(self.arguments.views) / f"link_partition_{corner}.lib"
            needed["partition netlist for the bench"] = Path(self.other_netlist())
            needed["partition SPEF for the flat session"] = Path(self.other_spef())
        else:
            needed["top netlist for the bench"] = Path(self.other_netlist())
        if self.spef:
            for corner in CORNER_LIBRARIES:
                needed[f"{corner} SPEF"] = Path(self.spef.replace("CORNER", corner))
        if self.saif:
            needed["activity"] = self.saif
        missing = [f"{what} ({path})" for what, path in needed.items() if not Path(path).is_file()]
        tools = ["openroad"] + ([] if self.saif else ["verilator"])
        missing += [f"tool {tool}" for tool in tools if shutil.which(tool) is None]
        try:
            self.flow = flow_settings(self.level, ROOT)
        except OSError as error:
            missing.append(f"flow settings ({error})")
            return missing
        missing += [f"flow setting {what}" for what, value in self.flow.items() if not value]
        return missing

    def other_netlist(self):
        if self.level == "spike_router":
            return self.arguments.partition_netlist or str(self.reference / "eco/link_partition/final/final.v")
        return self.arguments.top_netlist or str(self.reference / "eco/spike_router/final/final.v")

    # Write the stage's netlist and pair it with the other level's for the bench
    def netlists(self):
        self.out.mkdir(parents=True, exist_ok=True)
        netlist = self.out / f"{self.level}.v"
        print(f"{NAME}: {self.level}: writing the netlist of {self.odb}", flush=True)
        error = write_netlist(self.odb, netlist, self.flow["filler"], self.arguments.timeout)
        if error:
            return error
        if self.level == "spike_router":
            self.pairs = (netlist, Path(self.other_netlist()))
        else:
            self.pairs = (Path(self.other_netlist()), netlist)
        return None

    def other_spef(self):
        if self.level == "spike_router":
            return self.arguments.partition_spef or str(self.reference / "eco/link_partition/final/final_typ.spef")
        return None

    # Run one tool on a script in the output folder, and give its exit code and log
    def tool(self, command, name, script):
        path = self.out / f"{name}.tcl"
        path.write_text(script)
        log = self.out / f"{name}.log"
        environment = dict(os.environ, FLOW_COMMON=str(ROOT / "flow/common"), CORNERS="slow typ fast",
                           RC_FACTORS=make_variables(ROOT / f"flow/{self.level}/config.mk").get("RC_FACTORS", ""))
        with open(log, "w") as handle:
            try:
                code = subprocess.run([*command, str(path)], cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                      env=environment, timeout=self.arguments.timeout).returncode
            except subprocess.TimeoutExpired:
                code = None
        text = log.read_text()
        if code != 0 or "session done" not in text:
            errors = [line for line in text.splitlines() if re.match(r"^\[?(ERROR|Error)", line)]
            return text, f"the {name} session stopped ({' '.join(errors[:3]) or code}, log {log})"
        return text, None

    # The stage's session in OpenROAD: wires, the partition's power, and hold repair
    def stage_session(self, saif):
        platform_lib = Path(self.arguments.platform_lib)
        libraries = []
        for corner, names in CORNER_LIBRARIES.items():
            files = [str(platform_lib / name) for name in names]
            if self.level == "spike_router":
                files.append(str(Path(self.arguments.views) / f"link_partition_{corner}.lib"))
            libraries.append(f"{corner} {{{' '.join(files)}}}")
        wires = f"source {ROOT}/build/platform/ihp-sg13g2/setRC.tcl\n"
        if self.level == "spike_router":
            wires += f"source {ROOT}/flow/spike_router/helpers.tcl\nset_top_wire_rc\n"
        wires += f"estimate_parasitics -placement -spef_file {self.out}/stage.spef"
        if self.spef:
            wires = "\n".join(f"read_spef -corner {corner} {self.spef.replace('CORNER', corner)}" for corner in CORNER_LIBRARIES)
        scopes = " ".join(["dut"] if self.level == "spike_router" else [f"dut/{name}" for name in INSTANCES])
        after = PARTITION_AFTER if self.level == "link_partition" else TOP_AFTER
        hold = (HOLD.replace("@HOLD_MARGIN@", self.flow["hold margin"])
                .replace("@SETUP_MARGIN@", self.flow["setup margin"]).replace("@AFTER@", after))
        if self.spef:
            hold = 'puts "hold skipped on extracted wires"'
        script = (SESSION.replace("@HOLD@", hold).replace("@WIRES@", wires)
                  .replace("@WEIGH@", PARTITION_WEIGH if self.level == "link_partition" else "")
                  .replace("@LIBRARIES@", " ".join(libraries)).replace("@ODB@", str(self.odb))
                  .replace("@SDC@", str(ROOT / f"constraints/{self.level}.func.sdc"))
                  .replace("@DONT_USE@", self.flow["cells kept out"]).replace("@SRAM@", SRAM)
                  .replace("@BENCH@", "spike_router_tb").replace("@SAIF@", str(saif)).replace("@SCOPES@", scopes)
                  .replace("@OUT@", str(self.out)).replace("@FILL@", self.flow["filler"]))
        print(f"{NAME}: {self.level}: {self.odb.name} in OpenROAD", flush=True)
        return self.tool(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(self.arguments.threads)],
                         "stage", script)

    # The top with its partitions, flat in OpenSTA
    def flat_session(self, saif, run_name, netlist, spef, marked=""):
        platform_lib = Path(self.arguments.platform_lib)
        script = (FLAT.replace('puts "session done"\n', FLAT_POWER)
                  .replace("@LIBRARIES@", " ".join(str(platform_lib / name) for name in CORNER_LIBRARIES["typ"]))
                  .replace("@TOP_NETLIST@", str(netlist)).replace("@BLOCK_NETLIST@", self.other_netlist())
                  .replace("@TOP_SPEF@", str(spef)).replace("@BLOCK_SPEF@", self.other_spef())
                  .replace("@INSTANCES@", " ".join(INSTANCES)).replace("@TOP@", "spike_router")
                  .replace("@SDC@", str(ROOT / "constraints/spike_router.func.sdc"))
                  .replace("@SAIF@", str(saif)).replace("@SRAM@", SRAM).replace("@RUN@", run_name)
                  .replace("@MARKED@", str(marked)))
        print(f"{NAME}: {self.level}: {run_name} netlist flat with the partitions in OpenSTA", flush=True)
        return self.tool(["sta", "-no_init", "-no_splash", "-exit"], f"flat_{run_name}", script)

    # Every session of the level, with their logs joined
    def session(self, saif):
        if self.level == "spike_router" and self.spef:
            text, error = "", None
        else:
            text, error = self.stage_session(saif)
        if error or self.level == "link_partition":
            return text, error
        netlist = self.out / "spike_router.v"
        spef = self.spef.replace("CORNER", "typ") if self.spef else self.out / "stage_typ.spef"
        flat, error = self.flat_session(saif, "stage", netlist, spef)
        text += flat
        if error or self.spef:
            return text, error
        flat, error = self.flat_session(saif, "repaired", self.out / "repaired.v", self.out / "repaired_typ.spef",
                                        self.out / "hold_cells.txt")
        return text + flat, error

    # Read the session's lines into figures in mW
    def read(self, text):
        figures = {"stage": {}, "repaired": {}, "activity": {"stage": {}, "repaired": {}}, "design": {}, "hold": {}}
        for line in text.splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "split":
                if len(fields) != 6:
                    return None, f"unparsed line in the session log: {line}"
                run_name, scope, group, part, value = fields[1:]
                figures[run_name].setdefault(scope, {}).setdefault(group, {})[part] = float(value) * 1e3
            elif fields[0] == "activity":
                if len(fields) != 5 or fields[1] not in figures["activity"]:
                    return None, f"unparsed activity annotation: {line}"
                figures["activity"][fields[1]][fields[2]] = (int(fields[3]), int(fields[4]))
            elif fields[0] == "design" and len(fields) == 4:
                figures["design"][(fields[1], fields[2])] = float(fields[3]) * 1e3
            elif fields[:2] == ["hold", "cells"]:
                figures["hold"]["cells"] = int(fields[2])
                figures["hold"]["instances"] = (int(fields[3]), int(fields[4]))
            elif fields[:2] == ["hold", "master"]:
                figures["hold"].setdefault("masters", {})[fields[2]] = int(fields[3])
            elif fields[:2] in (["hold", "before"], ["hold", "after"]):
                figures["hold"][f"slack {fields[1]}"] = float(fields[2])
        return figures, None


# Add up one scope's groups, hold cells apart
def level_sum(scope_figures):
    groups = {group: scope_figures.get(group, {}).get("total", 0.0) for group in GROUPS}
    return {"groups": groups, "total": sum(groups.values()),
            "hold": scope_figures.get("hold", {}).get("total", 0.0),
            "partition views": scope_figures.get("partition", {}).get("total", 0.0)}


# Run a list of estimates: netlists, the simulations that they need, then the sessions
def run_estimates(estimates, tally, arguments):
    verdict = tally.verdict
    for estimate in estimates:
        missing = estimate.check()
        if missing:
            for item in missing:
                print(f"{NAME}: missing {item}")
            verdict(False, f"{estimate.level} on {estimate.odb.name}: cannot run: "
                    + ", ".join(item.split(" (")[0] for item in missing))
            return None
    for estimate in estimates:
        error = estimate.netlists()
        if error:
            verdict(False, f"{estimate.level}: {error}")
            return None

    # Simulate each distinct pair of netlists once, sharing the threads
    simulations = Path(arguments.simulations).resolve() if arguments.simulations else Path(arguments.out).resolve() / "simulation"
    folders = {}
    for estimate in estimates:
        if not estimate.saif:
            folders.setdefault(simulations / digest(*estimate.pairs, *bench_sources()), estimate.pairs)
    activity = {}
    if folders:
        jobs = max(1, arguments.threads // len(folders))
        with ThreadPoolExecutor(max_workers=min(len(folders), arguments.threads)) as pool:
            results = list(pool.map(lambda item: simulate(*item[1], item[0], jobs, arguments.timeout), folders.items()))
        for (work, pair), (saif, error) in zip(folders.items(), results):
            verdict(error is None, f"the workload passes on {pair[0].name} and {pair[1].name}"
                    + (f": {error}" if error else f" ({saif})"))
            if error:
                return None
            activity[work] = saif

    results = {}
    for estimate in estimates:
        saif = estimate.saif or activity[simulations / digest(*estimate.pairs, *bench_sources())]
        text, error = estimate.session(saif)
        label = f"{estimate.level} on {estimate.odb.name}"
        if error:
            verdict(False, f"{label}: {error}")
            return None
        figures, error = estimate.read(text)
        if error:
            verdict(False, f"{label}: {error}")
            return None

        # Most pins must take the workload's activity
        scopes = list(figures["stage"])
        if not scopes or not set(figures["activity"]["stage"]) <= set(scopes) or (
                estimate.level == "link_partition" and sorted(figures["activity"]["stage"]) != sorted(scopes)):
            verdict(False, f"{label}: the session weighed {len(scopes)} scopes and annotated "
                    f"{len(figures['activity']['stage'])}")
            return None
        shares = []
        for scope, (annotated, missing) in figures["activity"]["stage"].items():
            shares.append(annotated / max(1, annotated + missing))
            verdict(shares[-1] >= ACTIVITY_SHARE, f"{label}: {100 * shares[-1]:.1f}% of the pins take their activity "
                    f"from {scope} ({annotated} of {annotated + missing}), at least {100 * ACTIVITY_SHARE:.0f}%")
        if min(shares) < ACTIVITY_SHARE:
            return None

        # The groups must add up to OpenSTA's total, by scope or over the flat session
        sums = {scope: sum(value.get("total", 0.0) for group, value in figures["stage"][scope].items()
                           if group not in ("hold", "partition")) for scope in scopes}
        if ("stage", "all") in figures["design"]:
            sums = {"all": sum(sums.values())}
        for scope, summed in sums.items():
            reference = figures["design"].get(("stage", scope), 0.0)
            verdict(abs(summed - reference) <= max(0.01 * reference, 1e-6),
                    f"{label}: {scope} groups add to {summed:.3f} mW, OpenSTA's total {reference:.3f} mW")

        result = {"level": estimate.level, "database": str(estimate.odb),
                  "wires": f"SPEF {estimate.spef}" if estimate.spef else "placement estimate (estimate_parasitics -placement)",
                  "activity": str(saif), "netlists": [str(path) for path in estimate.pairs] if estimate.pairs else None,
                  "annotated share": min(shares),
                  "stage": {scope.split("/")[-1]: level_sum(value) for scope, value in figures["stage"].items()}}
        if figures["repaired"]:
            hold = figures["hold"]
            if "cells" not in hold:
                verdict(False, f"{label}: hold repair gave no cell count")
                return None
            result["hold repair"] = {"cells": hold["cells"], "masters": hold.get("masters", {}),
                                     "margin ns": float(estimate.flow["hold margin"]),
                                     "worst hold slack before ns": hold.get("slack before"),
                                     "worst hold slack after ns": hold.get("slack after")}
            result["repaired"] = {scope.split("/")[-1]: level_sum(value) for scope, value in figures["repaired"].items()}
        results[(estimate.level, estimate.spef is not None)] = result
    return results


# The level's own figure: the top's cells, or u_link0 as signoff measures a partition
def own(result, section="stage"):
    figures = result[section]
    return figures["dut"] if result["level"] == "spike_router" else figures["u_link0"]


def mean_instances(result, section="stage"):
    figures = result[section]
    return {group: sum(figures[name]["groups"][group] for name in INSTANCES) / len(INSTANCES) for group in GROUPS}


# Release 1.3's final figures by level and group, in the split's terms
def final_groups():
    top = FINAL["split"]["spike_router"]
    block = FINAL["split"]["block"]
    return {"spike_router": dict(top),
            "link_partition": {group: (block[group] - top[group]) / len(INSTANCES) for group in GROUPS}}


# Factors from release 1.3's tree stage estimates to its final figures
def calibration(results):
    finals = final_groups()
    tree = {level: results[(level, False)] for level in LEVELS}
    estimate_groups = {"spike_router": own(tree["spike_router"])["groups"],
                       "link_partition": mean_instances(tree["link_partition"])}
    factors = {"level": {level: FINAL["signoff"][level] / own(tree[level])["total"] for level in LEVELS},
               "group": {level: {group: finals[level][group] / estimate_groups[level][group] for group in GROUPS}
                         for level in LEVELS}}
    block_estimate = {group: estimate_groups["spike_router"][group] + len(INSTANCES) * estimate_groups["link_partition"][group]
                      for group in GROUPS}
    factors["block group"] = {group: FINAL["split"]["block"][group] / block_estimate[group] for group in GROUPS}
    return {"generated by": "scripts/power_estimate.py --calibrate; do not edit by hand",
            "final figures": FINAL, "final groups by level": finals,
            "tree estimates": {level: {"own": own(tree[level]), "instance mean": estimate_groups[level],
                                       "database": tree[level]["database"]} for level in LEVELS},
            "factors": factors}


# Apply a calibration to one estimate
def calibrated(result, calibration_data, section):
    level = result["level"]
    factors = calibration_data["factors"]
    figures = own(result, section)
    groups = {group: figures["groups"][group] * factors["group"][level][group] for group in GROUPS}
    values = {"groups": groups, "total by level factor": figures["total"] * factors["level"][level],
              "total by group factors": sum(groups.values())}
    if level == "link_partition":
        values["instances by level factor"] = {name: result[section][name]["total"] * factors["level"][level]
                                               for name in INSTANCES}
    return values


# Print one estimate's table
def print_estimate(result, calibration_data):
    level = result["level"]
    lines = [f"{level} at typical on {result['database']}, {result['wires']}",
             f"{'scope':18}" + "".join(f"{group:>11}" for group in GROUPS) + f"{'total':>11}{'hold':>9}"]
    sections = [("stage", "as staged")] + ([("repaired", "with hold")] if "repaired" in result else [])
    for section, tag in sections:
        for scope, figures in result[section].items():
            lines.append(f"{scope + ' ' + tag:18}" + "".join(f"{figures['groups'][group]:11.3f}" for group in GROUPS)
                         + f"{figures['total']:11.3f}{figures['hold']:9.3f}")
    if "hold repair" in result:
        hold = result["hold repair"]
        cells = ", ".join(f"{count} {master}" for master, count in sorted(hold["masters"].items())) or "none"
        lines.append(f"hold repair at {hold['margin ns']} ns margin: {hold['cells']} cells ({cells}), "
                     f"worst hold slack {hold['worst hold slack before ns']} ns before, {hold['worst hold slack after ns']} ns after")
    if calibration_data:
        for section, tag in sections:
            values = calibrated(result, calibration_data, section)
            lines.append(f"{'calibrated ' + tag:18}" + "".join(f"{values['groups'][group]:11.3f}" for group in GROUPS)
                         + f"{values['total by group factors']:11.3f}   by the level's factor {values['total by level factor']:.3f}")
            if "instances by level factor" in values:
                lines.append(f"{'':18}instances by the level's factor " + ", ".join(
                    f"{name} {value:.3f}" for name, value in values["instances by level factor"].items()))
    for line in lines:
        print(f"{NAME}: {line}")


def main():
    parser = argparse.ArgumentParser(description="power of a level at its clock tree stage, at typical, on the workload")
    parser.add_argument("--level", choices=LEVELS)
    parser.add_argument("--odb", help="the level's clock tree stage database")
    parser.add_argument("--out", required=True, help="folder for netlists, activity, sessions and the JSON")
    parser.add_argument("--calibration", help="calibration JSON written by --calibrate")
    parser.add_argument("--calibrate", action="store_true",
                        help="estimate release 1.3's tree stages and final databases, and write the calibration")
    parser.add_argument("--calibration-out", help="where --calibrate writes the calibration (default: OUT/calibration.json)")
    parser.add_argument("--reference", default=str(ROOT / "build"),
                        help="build folder of release 1.3, with its tree stages and eco/*/final")
    parser.add_argument("--views", help="partition views for the top (default: the reference's link_partition/views)")
    parser.add_argument("--top-netlist", help="top netlist for the partition's bench (default: the reference's final)")
    parser.add_argument("--partition-netlist", help="partition netlist for the top's bench (default: the reference's final)")
    parser.add_argument("--partition-spef", help="typical SPEF of that partition netlist (default: the reference's final)")
    parser.add_argument("--spef", help="SPEF with CORNER for the corner's name, in place of the placement estimate")
    parser.add_argument("--saif", help="activity to use in place of a simulation (scope spike_router_tb)")
    parser.add_argument("--simulations", help="folder of the kept simulations (default: OUT/simulation)")
    parser.add_argument("--platform-lib", default=str(ROOT / "build/platform/ihp-sg13g2/lib"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    arguments = parser.parse_args()
    arguments.views = arguments.views or str(Path(arguments.reference) / "link_partition/views")

    tally = Tally(NAME)
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Calibrate on release 1.3: both tree stages, and both final databases with their SPEF
    if arguments.calibrate:
        reference = Path(arguments.reference)
        estimates = [Estimate(level, reference / level / "4_1_clock_tree.odb", out / f"{level}_tree", arguments)
                     for level in LEVELS]
        estimates += [Estimate(level, reference / "eco" / level / "final/final.odb", out / f"{level}_final", arguments,
                               spef=str(reference / "eco" / level / "final/final_CORNER.spef")) for level in LEVELS]
        results = run_estimates(estimates, tally, arguments)
        if results is None:
            return tally.finish()
        data = calibration(results)

        # Hold the final databases' estimate against the final figures
        finals = final_groups()
        check = {}
        for level in LEVELS:
            final = results[(level, True)]
            measured = own(final)
            groups = mean_instances(final) if level == "link_partition" else measured["groups"]
            check[level] = {"own": measured, "group difference %": {
                group: 100 * (groups[group] / finals[level][group] - 1) for group in GROUPS},
                "signoff difference %": 100 * (measured["total"] / FINAL["signoff"][level] - 1)}
            if level == "link_partition":
                check[level]["instances"] = {name: final["stage"][name]["total"] for name in INSTANCES}
        data["final database check"] = check
        for result in results.values():
            print_estimate(result, None)
        for level in LEVELS:
            print(f"{NAME}: {level} factor {data['factors']['level'][level]:.4f}, by group "
                  + ", ".join(f"{group} {value:.4f}" for group, value in data["factors"]["group"][level].items()))
            print(f"{NAME}: {level} on its final database {check[level]['own']['total']:.3f} mW, "
                  f"{check[level]['signoff difference %']:+.2f}% against signoff's {FINAL['signoff'][level]} mW; by group "
                  + ", ".join(f"{group} {value:+.2f}%" for group, value in check[level]["group difference %"].items()))
        print(f"{NAME}: block by group "
              + ", ".join(f"{group} {value:.4f}" for group, value in data["factors"]["block group"].items()))
        text = json.dumps(data, indent=1)
        target = Path(arguments.calibration_out or out / "calibration.json")
        target.write_text(text + "\n")
        (out / "results.json").write_text(json.dumps({f"{key[0]} {'final' if key[1] else 'tree'}": value
                                                      for key, value in results.items()}, indent=1) + "\n")
        print(f"{NAME}: calibration in {target}")
        return tally.finish()

    # Estimate one level's database
    if not arguments.level or not arguments.odb:
        tally.verdict(False, "an estimate needs --level and --odb")
        return tally.finish()
    calibration_data = None
    if arguments.calibration:
        try:
            calibration_data = json.loads(Path(arguments.calibration).read_text())
            calibration_data["factors"]["level"][arguments.level]
        except (OSError, ValueError, KeyError) as error:
            tally.verdict(False, f"calibration {arguments.calibration} cannot be read: {error}")
            return tally.finish()
    estimate = Estimate(arguments.level, arguments.odb, out, arguments, spef=arguments.spef, saif=arguments.saif)
    results = run_estimates([estimate], tally, arguments)
    if results is None:
        return tally.finish()
    result = next(iter(results.values()))
    if calibration_data:
        result["calibrated"] = {section: calibrated(result, calibration_data, section)
                                for section in ("stage", "repaired") if section in result}
        result["calibration"] = str(Path(arguments.calibration).resolve())
    print_estimate(result, calibration_data)
    text = json.dumps(result, indent=1)
    (out / "estimate.json").write_text(text + "\n")
    print(text)
    print(f"{NAME}: estimate in {out / 'estimate.json'}")
    return tally.finish()


if __name__ == "__main__":
    sys.exit(main())
