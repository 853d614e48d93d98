#!/usr/bin/env python3
"""Timing model against flat timing"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_flat_timing import CORNERS as FLAT_CORNERS, SESSION  # noqa: E402
from check_tally import Tally  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
NAME = "timing model"
OPTIMISTIC_NS = 0.050

# Kit views of each corner, the flat timing check's slow and fast with typical added
CORNERS = dict(FLAT_CORNERS, typ=["sg13g2_stdcell_typ_1p20V_25C.lib",
                                  "RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"])

# Each port's worst flat path, stated as the arc that the model gives it
# Uncertainty is set to zero, because an arc leaves it to the reader's own clocks. An input's
# figure counts from the port's own arrival, and an output's from the launching clock edge at
# the block's clock pin, so the project's port budgets drop out of both.
PORT_FIGURES = r"""
@DERATES@
foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
}
proc clock_of {path_end} {
  set tag [[$path_end path] tag]
  if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) } $tag -> clock mark]} {
    return [list $clock $mark]
  }
  # An input with a bound but no input delay starts unclocked, so take the capturing clock
  set target [$path_end target_clk]
  if {$target ne "" && $target ne "NULL"} {
    return [list [sta::get_name $target] ^]
  }
  return {}
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports -quiet *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set direction [get_property $port direction]
  foreach delay {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    } elseif {$direction eq "output"} {
      set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    } else {
      continue
    }
    set worst {}
    foreach path_end $ends {
      if {[$path_end is_unconstrained]} {
        continue
      }
      lassign [clock_of $path_end] clock mark
      if {$clock eq ""} {
        puts "port without clock $name $delay {[[$path_end path] tag]}"
        continue
      }
      set period [get_property [get_clocks $clock] period]
      set arrival [$path_end data_arrival_time]
      if {$direction eq "input"} {
        set start [[[$path_end path] start_path] arrival]
        set capture [expr {$delay eq "max" ? $period * 1e-9 : 0.0}]
        set required [$path_end data_required_time]
        if {$delay eq "max"} {
          set figure [expr {($arrival - $start) - ($required - $capture)}]
        } else {
          set figure [expr {($required - $capture) - ($arrival - $start)}]
        }
        set kind [expr {[$path_end is_path_delay] ? "path_delay" : [$path_end check_role]}]
      } else {
        set launch [expr {$mark eq "v" ? $period * 0.5e-9 : 0.0}]
        set figure [expr {$arrival - $launch}]
        set kind [expr {$mark eq "v" ? "falling_edge" : "rising_edge"}]
      }
      set endpoint [get_full_name [$path_end pin]]
      set worse [expr {$delay eq "max" || $direction eq "input" ? $figure : -$figure}]
      if {$worst eq "" || $worse > [lindex $worst 0]} {
        set worst [list $worse $clock $kind $figure $endpoint]
      }
    }
    if {$worst ne ""} {
      lassign $worst worse clock kind figure endpoint
      puts [format "port figure %s %s %s %s %.4f %s" $name $delay $clock $kind [expr {$figure * 1e9}] $endpoint]
    }
  }
}
puts "session done"
"""


# Read every pin's arcs and capacitance from a Liberty view: constraints as scalars, delays as tables of load
def read_liberty(path):
    text = Path(path).read_text()
    template = re.search(r"lu_table_template\((\w+)\)\s*{\s*variable_1\s*:\s*(\w+);\s*index_1\(\"([^\"]+)\"\);\s*}",
                         text)
    if not template or template.group(2) != "total_output_net_capacitance":
        raise ValueError(f"{path}: no delay template on output load alone")
    arcs = {}
    capacitances = {}
    for block in re.split(r"\n\s*pin\(\"", text)[1:]:
        pin = block.split('"', 1)[0]
        arcs.setdefault(pin, [])
        capacitance = re.match(r"[^{]*{\s*direction\s*:\s*\w+;\s*capacitance\s*:\s*([0-9.]+);", block)
        capacitances[pin] = float(capacitance.group(1)) if capacitance else 0.0
        for timing in re.findall(r"timing\(\)\s*{(.*?)\n      }", block, re.S):
            related = re.search(r'related_pin\s*:\s*"(\w+)";', timing)
            kind = re.search(r"timing_type\s*:\s*(\w+);", timing)
            if not kind or (not related and not kind.group(1).endswith("clock_tree_path")):
                raise ValueError(f"{path}: pin {pin} has a timing group without related pin or type")
            if not related:
                continue
            tables = {}
            for table, body in re.findall(r"(\w+)\((?:scalar|\w+)\)\s*{(.*?)}", timing, re.S):
                index = re.search(r'index_1\("([^"]+)"\)', body)
                values = re.search(r'values\("([^"]+)"\)', body)
                if not values or "\",\"" in values.group(1) or (index is None) != ("," not in values.group(1)):
                    raise ValueError(f"{path}: pin {pin} table {table} is not a scalar or a row over load")
                points = [float(value) for value in values.group(1).split(",")]
                loads = [float(value) for value in index.group(1).split(",")] if index else None
                tables[table] = (loads, points)
            arcs[pin].append((related.group(1), kind.group(1), tables))
    return arcs, capacitances


# One table at one load, linear between its points and beyond its ends
def lookup(table, load):
    loads, points = table
    if loads is None:
        return points[0]
    if len(loads) != len(points):
        raise ValueError("a table's index and values differ in length")
    for index in range(1, len(loads)):
        if load <= loads[index] or index == len(loads) - 1:
            low, high = loads[index - 1], loads[index]
            return points[index - 1] + (points[index] - points[index - 1]) * (load - low) / (high - low)
    return points[0]


# The model's figure for one port, clock and check, or None where it has no such arc
def model_figure(arcs, port, delay, clock, kind, load):
    for related, timing_type, tables in arcs.get(port, []):
        if related != clock:
            continue
        if kind in ("setup", "path_delay", "recovery") and delay == "max" and timing_type in ("setup_rising",
                                                                                              "recovery_rising"):
            return max(lookup(table, load) for table in tables.values())
        if kind in ("hold", "removal") and delay == "min" and timing_type in ("hold_rising", "removal_rising"):
            return max(lookup(table, load) for table in tables.values())
        if kind == timing_type and kind in ("rising_edge", "falling_edge"):
            delays = [lookup(tables[name], load) for name in ("cell_rise", "cell_fall") if name in tables]
            if not delays:
                return None
            return max(delays) if delay == "max" else min(delays)
    return None


def main():
    parser = argparse.ArgumentParser(description="compare a block's Liberty arcs at its ports with its flat timing")
    parser.add_argument("--liberty", required=True, help="the block's Liberty view, with CORNER for the corner's name")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--block-netlist", help="netlist of the hardened partition, when the block holds one")
    parser.add_argument("--top-spef", required=True, help="SPEF of the block, with CORNER for the corner's name")
    parser.add_argument("--block-spef", help="SPEF of the partition, with CORNER likewise")
    parser.add_argument("--top", default="spike_router")
    parser.add_argument("--instances", default="u_link0 u_link1 u_link2 u_link3")
    parser.add_argument("--sdc", required=True, help="constraints of the mode that the model was written in")
    parser.add_argument("--corners", default="slow typ fast")
    parser.add_argument("--corner-names", default="slow=slow typ=typ fast=fast",
                        help="how CORNER is written in the SPEF paths, as slow=NAME typ=NAME fast=NAME")
    parser.add_argument("--platform-lib", default=str(ROOT / "build/platform/ihp-sg13g2/lib"))
    parser.add_argument("--out", required=True, help="folder for the sessions, their logs and the report")
    parser.add_argument("--without-derates", action="store_true",
                        help="drop the constraints' derates from the flat session, to tell OCV from other causes")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    tally = Tally(NAME)
    verdict = tally.verdict
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    report = [f"Timing model against flat timing of {arguments.top}", ""]

    # Every corner needs the model, both netlists and their SPEF
    corners = arguments.corners.split()
    spelled = dict(pair.split("=", 1) for pair in arguments.corner_names.split())
    unknown = [corner for corner in corners if corner not in CORNERS]
    if unknown:
        verdict(False, f"no kit views listed for corner {' '.join(unknown)}")
        return tally.finish()
    needed = {"netlist": arguments.top_netlist, "constraints": arguments.sdc}
    if arguments.block_netlist:
        needed["partition netlist"] = arguments.block_netlist
    for corner in corners:
        needed[f"{corner} model"] = arguments.liberty.replace("CORNER", corner)
        needed[f"{corner} SPEF"] = arguments.top_spef.replace("CORNER", spelled.get(corner, corner))
        if arguments.block_netlist:
            if not arguments.block_spef:
                verdict(False, "a partition netlist needs its SPEF (--block-spef)")
                return tally.finish()
            needed[f"partition {corner} SPEF"] = arguments.block_spef.replace("CORNER", spelled.get(corner, corner))
        for name in CORNERS[corner]:
            needed[f"{corner} kit Liberty {name}"] = str(Path(arguments.platform_lib) / name)
    missing = [f"{what} ({path})" for what, path in needed.items() if not Path(path).is_file()]
    if missing:
        for item in missing:
            print(f"{NAME}: missing {item}")
        verdict(False, "cannot run: " + ", ".join(item.split(" (")[0] for item in missing))
        return tally.finish()

    # Take the output load from the constraints, as the flat session does
    loads = set(re.findall(r"^set_load\s+([0-9.]+)\s", Path(arguments.sdc).read_text(), re.M))
    if len(loads) != 1:
        verdict(False, f"{len(loads)} output loads in {arguments.sdc}, so the model's delays have no single load")
        return tally.finish()
    load = float(loads.pop())

    # Take the cell derates from the constraints, which a reader applies to the model's delay arcs
    # as to any cell's, and never to its setup and hold arcs
    derates = {"max": 1.0, "min": 1.0}
    if not arguments.without_derates:
        for side, delay in (("late", "max"), ("early", "min")):
            found = set(re.findall(rf"^set_timing_derate\s+-{side}\s+([0-9.]+)\s+-cell_delay",
                                   Path(arguments.sdc).read_text(), re.M))
            if len(found) > 1:
                verdict(False, f"{len(found)} {side} cell derates in {arguments.sdc}, so the delay arcs have no single one")
                return tally.finish()
            if found:
                derates[delay] = float(found.pop())
    report.append(f"Constraints {arguments.sdc}, output load {load} pF besides each output pin's capacitance,")
    report.append("clock uncertainty set to zero,")
    report.append("ports without driving cells, as the views are written"
                  + (", and without the constraints' timing derates." if arguments.without_derates else
                     f", the model's delay arcs derated as a reader derates them (late {derates['max']},"
                     f" early {derates['min']})."))
    report.append(f"Optimistic: the model asks less setup or hold, or gives an earlier (max) or later (min) output")
    report.append(f"than flat timing does, by more than {OPTIMISTIC_NS * 1000:.0f} ps.")
    report.append("")

    # An empty partition netlist stands in when the block has none
    block_netlist = arguments.block_netlist
    instances = arguments.instances if block_netlist else ""
    if not block_netlist:
        block_netlist = str(out / "no_partition.v")
        Path(block_netlist).write_text("")

    largest = None
    for corner in corners:
        # Read the model's arcs
        try:
            arcs, capacitances = read_liberty(needed[f"{corner} model"])
        except (ValueError, OSError) as error:
            verdict(False, f"{corner}: model unread: {error}")
            continue
        print(f"{NAME}: {corner}: model {needed[f'{corner} model']}, {len(arcs)} pins")

        # Time the block flat and take each port's worst path
        # Leave the ports without driving cells, as the views are written, so that each arc starts at its pin
        flat = "set ::timing_view 1\n" + SESSION.replace('puts "session done"\n', PORT_FIGURES)
        script = (flat
                  .replace("@LIBRARIES@", " ".join(str(Path(arguments.platform_lib) / name)
                                                   for name in CORNERS[corner]))
                  .replace("@TOP_NETLIST@", arguments.top_netlist)
                  .replace("@BLOCK_NETLIST@", block_netlist)
                  .replace("@TOP_SPEF@", needed[f"{corner} SPEF"])
                  .replace("@BLOCK_SPEF@", needed.get(f"partition {corner} SPEF", ""))
                  .replace("@INSTANCES@", instances)
                  .replace("@TOP@", arguments.top).replace("@SDC@", arguments.sdc)
                  .replace("@DERATES@", "unset_timing_derate" if arguments.without_derates else ""))
        if "port figure" not in script:
            verdict(False, "the flat timing session has changed its last line; the port figures were not added")
            return tally.finish()
        session = out / f"flat_{corner}.tcl"
        session.write_text(script)
        print(f"{NAME}: {corner}: timing flat", flush=True)
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(session)], cwd=ROOT,
                                    capture_output=True, text=True, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            verdict(False, f"{corner}: the flat session ran past {arguments.timeout} s")
            continue
        log = result.stdout + result.stderr
        (out / f"flat_{corner}.log").write_text(log)
        if result.returncode != 0 or "session done" not in log:
            errors = [line for line in log.splitlines() if line.startswith("Error")]
            verdict(False, f"{corner}: the flat session stopped ({' '.join(errors[:3]) or result.returncode})")
            continue
        annotation = re.search(r"^unannotated drivers with loads (\d+), without (\d+)$", log, re.M)
        if not annotation or annotation.group(1) != "0":
            verdict(False, f"{corner}: wires not annotated from the SPEF "
                    f"({annotation.group(1) if annotation else 'no count'} drivers with loads)")
            continue

        # Compare each port's flat figure with the model's arc
        unclocked = re.findall(r"^port without clock (\S+) (\S+) ", log, re.M)
        if unclocked:
            verdict(False, f"{corner}: no clock found for {len(unclocked)} port paths, first {' '.join(unclocked[0])}")
            continue
        figures = []
        for line in log.splitlines():
            if not line.startswith("port figure "):
                continue
            fields = line.split()
            if len(fields) != 8:
                verdict(False, f"{corner}: unparsed line in the session log: {line}")
                return tally.finish()
            figures.append(fields[2:])
        if not figures:
            verdict(False, f"{corner}: the flat session gave no port figure")
            continue
        rows = []
        missing_arcs = []
        for port, delay, clock, kind, flat_ns, endpoint in figures:
            # A reader's net holds the output pin's own capacitance besides the load
            model_ns = model_figure(arcs, port, delay, clock, kind, load + capacitances.get(port, 0.0))
            if model_ns is None:
                missing_arcs.append(f"{port} ({delay} {kind} to {clock})")
                continue
            flat_ns = float(flat_ns)
            if kind in ("rising_edge", "falling_edge"):
                model_ns *= derates[delay]
            # Positive where the model is optimistic
            if kind in ("rising_edge", "falling_edge") and delay == "min":
                difference = model_ns - flat_ns
            else:
                difference = flat_ns - model_ns
            rows.append((difference, port, delay, clock, kind, model_ns, flat_ns, endpoint))
        flat_ports = {(port, clock) for port, _, clock, *_ in figures}
        unmatched = []
        for pin, pin_arcs in arcs.items():
            for related, timing_type, _ in pin_arcs:
                if timing_type.endswith("clock_tree_path"):
                    continue
                if (pin, related) not in flat_ports:
                    unmatched.append(f"{pin} ({timing_type} to {related})")

        # Write this corner's table
        optimistic = [row for row in rows if row[0] > OPTIMISTIC_NS]
        worst = max(rows, key=lambda row: abs(row[0]))
        report.append(f"{corner}: {len(rows)} arcs compared, {len(optimistic)} optimistic by more than "
                      f"{OPTIMISTIC_NS * 1000:.0f} ps, {len(missing_arcs)} flat paths without an arc, "
                      f"{len(unmatched)} arcs without a flat path")
        most = max(rows)
        report.append(f"  largest difference {worst[0] * 1000:+.0f} ps at {worst[1]} ({worst[2]} {worst[4]}, "
                      f"model {worst[5]:.3f} ns, flat {worst[6]:.3f} ns through {worst[7]})")
        report.append(f"  most optimistic {most[0] * 1000:+.0f} ps at {most[1]} ({most[2]} {most[4]}, "
                      f"model {most[5]:.3f} ns, flat {most[6]:.3f} ns through {most[7]})")
        report.append(f"  {'port':24} {'check':18} {'clock':11} {'model ns':>9} {'flat ns':>9} {'diff ps':>8}")
        for row in sorted(rows, key=lambda row: -row[0])[:10]:
            difference, port, delay, clock, kind, model_ns, flat_ns, _ = row
            report.append(f"  {port:24} {delay + ' ' + kind:18} {clock:11} {model_ns:9.3f} {flat_ns:9.3f} "
                          f"{difference * 1000:+8.0f}")
        for item in missing_arcs[:20]:
            report.append(f"  no arc in the model: {item}")
        for item in unmatched[:20]:
            report.append(f"  not compared, no flat path in this mode: {item}")
        report.append("")
        with open(out / f"arcs_{corner}.tsv", "w") as table:
            table.write("port\tdelay\tclock\tcheck\tmodel_ns\tflat_ns\toptimistic_ps\tflat_endpoint\n")
            for difference, port, delay, clock, kind, model_ns, flat_ns, endpoint in rows:
                table.write(f"{port}\t{delay}\t{clock}\t{kind}\t{model_ns:.4f}\t{flat_ns:.4f}\t"
                            f"{difference * 1000:.1f}\t{endpoint}\n")
        if largest is None or abs(worst[0]) > abs(largest[0]):
            largest = worst + (corner,)

        verdict(not missing_arcs, f"{corner}: every port with a flat path has its arc in the model"
                + (f", {len(missing_arcs)} not (first {missing_arcs[0]})" if missing_arcs else ""))
        verdict(not optimistic, f"{corner}: the model is optimistic by at most {OPTIMISTIC_NS * 1000:.0f} ps "
                f"({len(optimistic)} arcs over), most optimistic {most[0] * 1000:+.0f} ps at {most[1]} "
                f"({most[2]} {most[4]}), largest difference {worst[0] * 1000:+.0f} ps at {worst[1]} "
                f"({worst[2]} {worst[4]})")

    # State the largest difference over the corners
    if largest is not None:
        report.append(f"Largest difference over the corners: {largest[0] * 1000:+.0f} ps at {largest[1]} "
                      f"({largest[2]} {largest[4]}, {largest[-1]} corner)")
    report.append(f"{tally.passed} passed, {tally.failed} failed")
    (out / "report.txt").write_text("\n".join(report) + "\n")
    print(f"{NAME}: report in {out / 'report.txt'}")
    return tally.finish()


if __name__ == "__main__":
    sys.exit(main())
