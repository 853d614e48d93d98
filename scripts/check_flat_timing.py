#!/usr/bin/env python3
"""Flat timing of the top with its partitions"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_tally import Tally  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
NAME = "flat timing"

# Kit views of each corner
CORNERS = {
    "slow": ["sg13g2_stdcell_slow_1p08V_125C.lib", "RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"],
    "fast": ["sg13g2_stdcell_fast_1p32V_m40C.lib", "RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib"],
}

# One mode at one corner: link both levels, annotate each level's wires, time with propagated clocks
SESSION = r"""
foreach library {@LIBRARIES@} {
  read_liberty $library
}
read_verilog @TOP_NETLIST@
read_verilog @BLOCK_NETLIST@
link_design @TOP@
read_spef @TOP_SPEF@
foreach instance {@INSTANCES@} {
  read_spef -path $instance @BLOCK_SPEF@
}
set ::clock_tree_built 1
read_sdc @SDC@
set_propagated_clock [all_clocks]

# Count the unannotated drivers that have loads; a driver of a net without loads (the clock
# tree's dummy loads, an unread input port) has no wire to annotate
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation
set loaded 0
set unloaded 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set object [get_pins -quiet $name]
  if {[llength $object] > 0} {
    set net [get_nets -quiet -of_objects $object]
  } else {
    set net [get_nets -quiet $name]
  }
  set loads 0
  if {[llength $net] > 0} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  }
  if {$loads > 0} {
    incr loaded
  } else {
    incr unloaded
  }
}
puts "unannotated drivers with loads $loaded, without $unloaded"
foreach delay {max min} {
  puts "worst $delay [sta::format_time [sta::worst_slack_cmd $delay] 4]"
  puts "total $delay [sta::format_time [sta::total_negative_slack_cmd $delay] 4]"
  report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -format end
}
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
puts "session done"
"""


# One corner's session, with more commands ahead of its last line
def session_script(libraries, top_netlist, block_netlist, top_spef, block_spef, instances, top, sdc, more=""):
    return (SESSION.replace('puts "session done"\n', more + 'puts "session done"\n')
            .replace("@LIBRARIES@", " ".join(libraries))
            .replace("@TOP_NETLIST@", top_netlist).replace("@BLOCK_NETLIST@", block_netlist)
            .replace("@TOP_SPEF@", top_spef).replace("@BLOCK_SPEF@", block_spef)
            .replace("@INSTANCES@", instances).replace("@TOP@", top).replace("@SDC@", sdc))


def main():
    parser = argparse.ArgumentParser(description="time the top and its partitions flat, one mode and corner a session")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="SPEF of the top, with CORNER where the corner's name goes")
    parser.add_argument("--block-spef", required=True, help="SPEF of the partition, with CORNER likewise")
    parser.add_argument("--top", default="spike_router")
    parser.add_argument("--instances", default="u_link0 u_link1 u_link2 u_link3")
    parser.add_argument("--mode", action="append", required=True, help="MODE=SDC")
    parser.add_argument("--corner-names", default="slow=slow fast=fast",
                        help="how CORNER is written in the SPEF paths, as slow=NAME fast=NAME")
    parser.add_argument("--platform-lib", default=str(ROOT / "build/platform/ihp-sg13g2/lib"))
    parser.add_argument("--out", default=str(ROOT / "build/checks/flat_timing"))
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    tally = Tally(NAME)
    verdict = tally.verdict
    finish = tally.finish

    # Every level needs its final netlist and each corner's SPEF
    try:
        modes = dict(mode.split("=", 1) for mode in arguments.mode)
        spelled = dict(pair.split("=", 1) for pair in arguments.corner_names.split())
    except ValueError:
        verdict(False, "modes and corner names are given as NAME=VALUE")
        return finish()
    needed = {"top final netlist": arguments.top_netlist, "partition final netlist": arguments.block_netlist}
    for mode, sdc in modes.items():
        needed[f"{mode} constraints"] = sdc
    for corner in CORNERS:
        needed[f"top {corner} SPEF"] = arguments.top_spef.replace("CORNER", spelled.get(corner, corner))
        needed[f"partition {corner} SPEF"] = arguments.block_spef.replace("CORNER", spelled.get(corner, corner))
        for name in CORNERS[corner]:
            needed[f"{corner} Liberty {name}"] = str(Path(arguments.platform_lib) / name)
    missing = [f"{what} ({path})" for what, path in needed.items() if not Path(path).is_file()]
    if missing:
        for item in missing:
            print(f"{NAME}: missing {item}")
        verdict(False, "cannot run until both levels have final netlists and SPEF: "
                + ", ".join(item.split(" (")[0] for item in missing))
        return finish()

    # Time each mode at each corner in a session of its own
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for mode, sdc in modes.items():
        for corner, views in CORNERS.items():
            label = f"{mode} {corner}"
            script = session_script([str(Path(arguments.platform_lib) / name) for name in views],
                                    arguments.top_netlist, arguments.block_netlist,
                                    needed[f"top {corner} SPEF"], needed[f"partition {corner} SPEF"],
                                    arguments.instances, arguments.top, sdc)
            session = out / f"{mode}_{corner}.tcl"
            session.write_text(script)
            print(f"{NAME}: timing {label}", flush=True)
            try:
                result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(session)], cwd=ROOT,
                                        capture_output=True, text=True, timeout=arguments.timeout)
            except subprocess.TimeoutExpired:
                verdict(False, f"{label}: the session ran past {arguments.timeout} s")
                continue
            log = result.stdout + result.stderr
            (out / f"{mode}_{corner}.log").write_text(log)
            worst = dict(re.findall(r"^worst (max|min) (\S+)$", log, re.M))
            total = dict(re.findall(r"^total (max|min) (\S+)$", log, re.M))
            annotation = re.findall(r"^unannotated drivers with loads (\d+), without (\d+)$", log, re.M)
            if result.returncode != 0 or "session done" not in log or len(worst) != 2 or len(annotation) != 1:
                errors = [line for line in log.splitlines() if line.startswith("Error")]
                verdict(False, f"{label}: the session stopped ({' '.join(errors[:3]) or result.returncode})")
                continue

            # Wires of both levels annotated, then setup and hold
            spef_warnings = len(re.findall(r"^Warning.*spef", log, re.M | re.I))
            unannotated, unloaded = (int(count) for count in annotation[0])
            verdict(unannotated == 0, f"{label}: every driver with loads annotated from the SPEF of its level"
                    + (f", {unannotated} not" if unannotated else "")
                    + (f" ({unloaded} drivers without loads left out)" if unloaded else "")
                    + (f" ({spef_warnings} SPEF warnings in {out / f'{mode}_{corner}.log'})" if spef_warnings else ""))
            for delay, check in (("max", "setup"), ("min", "hold")):
                try:
                    slack = float(worst[delay])
                except ValueError:
                    verdict(False, f"{label}: {check} slack unread ({worst[delay]})")
                    continue
                verdict(slack >= 0, f"{label}: {check} worst slack {slack:.3f} ns, total negative {total.get(delay)} ns")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
