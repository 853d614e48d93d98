#!/usr/bin/env python3
"""Clock path slew against the constraints' limit"""

import argparse
import re
import subprocess
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_tally import Tally  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
NAME = "clock slew"
SHOWN = 10

# Kit views of each corner
CORNERS = {
    "slow": ["sg13g2_stdcell_slow_1p08V_125C.lib", "RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"],
    "typ": ["sg13g2_stdcell_typ_1p20V_25C.lib", "RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"],
    "fast": ["sg13g2_stdcell_fast_1p32V_m40C.lib", "RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib"],
}

# One session: read the corner's views and the layout, keep every clock path limit that the
# constraints set, and list the slew at each pin of the clock network against it
SESSION = r"""
foreach library {@LIBRARIES@} {
  read_liberty $library
}
foreach netlist {@NETLISTS@} {
  read_verilog $netlist
}
link_design @TOP@
foreach spef {@SPEFS@} {
  read_spef $spef
}

set ::clock_tree_built 1
set ::clock_path_limits {}
rename set_max_transition constraints_set_max_transition
proc set_max_transition {args} {
  if {[lsearch -exact $args -clock_path] >= 0} {
    set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
    foreach clock [lindex $args end] {
      lappend ::clock_path_limits [get_name $clock] $value
    }
  }
  uplevel 1 [list constraints_set_max_transition {*}$args]
}
foreach constraints {@SDC@} {
  read_sdc $constraints
}
set_propagated_clock [all_clocks]
foreach {clock value} $::clock_path_limits {
  puts "limit $clock $value"
}

# Pins in the clock network, ports included, with their clocks and worst slew
set pins {}
foreach port [get_ports *] {
  lappend pins [sta::get_port_pin $port]
}
foreach pin [concat $pins [get_pins -hierarchical *]] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  puts "slew [get_full_name $pin] [get_property $pin slew_max] $clocks"
}
puts "session done"
"""


def clock_path_limit_files(folder):
    # Constraint files that limit the slew on clock paths, comments aside
    found = []
    for path in sorted(Path(folder).glob("*.sdc")):
        text = re.sub(r"\\\n", " ", path.read_text())
        for line in text.splitlines():
            code = line.split("#")[0]
            if "set_max_transition" in code and "-clock_path" in code:
                found.append(path)
                break
    return found


def parse_pairs(values, what):
    pairs = {}
    for value in values:
        if "=" not in value:
            raise ValueError(f"{what} '{value}' is not NAME=PATH")
        key, path = value.split("=", 1)
        pairs.setdefault(key, []).append(path)
    return pairs


def main():
    parser = argparse.ArgumentParser(description="slew at every clock tree pin against set_max_transition -clock_path")
    parser.add_argument("--constraints", default=str(ROOT / "constraints"), help="folder of the project's SDC files")
    parser.add_argument("--config", help="signoff configuration whose [[mode]] entries give the modes")
    parser.add_argument("--mode", action="append", default=[], help="MODE=SDC, in place of --config")
    parser.add_argument("--netlist", action="append", default=[], help="final netlists, the level's own first")
    parser.add_argument("--top", help="top module")
    parser.add_argument("--spef", action="append", default=[], help="CORNER=SPEF of the final layout")
    parser.add_argument("--liberty", action="append", default=[], help="CORNER=LIB, views of hardened blocks")
    parser.add_argument("--platform-lib", default=str(ROOT / "build/platform/ihp-sg13g2/lib"))
    parser.add_argument("--corners", default="slow typ fast")
    parser.add_argument("--no-parasitics", action="store_true", help="time without SPEF (small test inputs only)")
    parser.add_argument("--out", default=str(ROOT / "build/checks/clock_slew"))
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    tally = Tally(NAME)
    verdict = tally.verdict
    finish = tally.finish

    # Decide whether any constraint limits clock path slew
    if not Path(arguments.constraints).is_dir():
        verdict(False, f"no constraints folder {arguments.constraints}")
        return finish()
    limiting = clock_path_limit_files(arguments.constraints)
    if not limiting:
        verdict(True, f"no SDC in {arguments.constraints} sets set_max_transition -clock_path, so there is "
                      "no clock path slew limit to measure")
        return finish()
    print(f"{NAME}: clock path slew limited in {' '.join(str(path) for path in limiting)}")

    # Gather modes, corners and files
    try:
        modes = parse_pairs(arguments.mode, "mode")
        if arguments.config:
            with open(arguments.config, "rb") as handle:
                for mode in tomllib.load(handle).get("mode", []):
                    modes[mode["name"]] = [str(ROOT / sdc) for sdc in mode["sdc"]]
        spefs = parse_pairs(arguments.spef, "SPEF")
        extra = parse_pairs(arguments.liberty, "Liberty")
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        verdict(False, f"cannot read the modes or files: {error}")
        return finish()
    corners = arguments.corners.split()
    missing = [path for path in [*sum(modes.values(), []), *arguments.netlist] if not Path(path).is_file()]
    if not modes or not arguments.netlist or not arguments.top:
        verdict(False, "give the modes, the final netlist and its top module")
        return finish()
    for corner in corners:
        if corner not in CORNERS:
            verdict(False, f"unknown corner {corner}")
            return finish()
        missing += [str(Path(arguments.platform_lib) / name) for name in CORNERS[corner]
                    if not (Path(arguments.platform_lib) / name).is_file()]
        missing += [path for path in extra.get(corner, []) + spefs.get(corner, []) if not Path(path).is_file()]
        if not spefs.get(corner) and not arguments.no_parasitics:
            missing.append(f"SPEF of the {corner} corner")
    if missing:
        verdict(False, f"missing {' '.join(missing)}")
        return finish()
    if arguments.no_parasitics:
        print(f"{NAME}: timed without parasitics, as asked")

    # Time each mode at each corner, one session apiece
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for mode, sdc in modes.items():
        for corner in corners:
            label = f"{mode} {corner}"
            libraries = [str(Path(arguments.platform_lib) / name) for name in CORNERS[corner]] + extra.get(corner, [])
            script = (SESSION.replace("@LIBRARIES@", " ".join(libraries))
                      .replace("@NETLISTS@", " ".join(arguments.netlist))
                      .replace("@SPEFS@", " ".join(spefs.get(corner, [])))
                      .replace("@TOP@", arguments.top).replace("@SDC@", " ".join(sdc)))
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
            if result.returncode != 0 or "session done" not in log or re.search(r"^Error", log, re.M):
                errors = [line for line in log.splitlines() if line.startswith("Error")]
                verdict(False, f"{label}: the session stopped ({' '.join(errors[:3]) or result.returncode})")
                continue

            # Compare each clock pin with the tightest limit among its clocks
            limits = {}
            for clock, value in re.findall(r"^limit (\S+) (\S+)$", log, re.M):
                limits[clock] = min(float(value), limits.get(clock, float("inf")))
            pins = 0
            over = []
            worst = None
            for pin, slew, clocks in re.findall(r"^slew (\S+) (\S+) ?(.*)$", log, re.M):
                bounds = [limits[clock] for clock in clocks.split() if clock in limits]
                if not bounds:
                    continue
                pins += 1
                slew = float(slew)
                if worst is None or slew - min(bounds) > worst[0] - worst[2]:
                    worst = (slew, pin, min(bounds))
                if slew > min(bounds):
                    over.append((slew, pin, min(bounds)))
            if pins == 0:
                verdict(False, f"{label}: no clock pin falls under a clock path limit")
                continue
            print(f"{NAME}: {label}: {pins} clock pins, worst {worst[1]} at {worst[0]:.3f} ns against {worst[2]:.3f} ns")
            for slew, pin, bound in sorted(over, reverse=True)[:SHOWN]:
                print(f"{NAME}: {label}: {pin} {slew:.3f} ns over {bound:.3f} ns")
            verdict(not over, f"{label}: clock pin slew within the limit"
                    + (f", {len(over)} pins over" if over else ""))

    return finish()


if __name__ == "__main__":
    sys.exit(main())
