#!/usr/bin/env python3
"""Setup slack on the global routes against the extracted routed database, per endpoint.

Reads the two tables that the ECO writes in the route stage's session (reports/5_eco_slack_global.txt
and reports/5_eco_slack_extracted.txt, one 'endpoint slack_ps' line each) and prints the worst
extracted endpoints with their slack on the global routes, and how the change is spread.

With --paths it also reads the worst paths that the ECO reports on both (reports/5_eco_paths_global.txt
and reports/5_eco_paths_extracted.txt, report_checks -format full -fields {cap slew}) and, for each
endpoint reported on both, splits the slack's change into the launching clock, the data path's cells and
wires, the capturing clock with its reconvergence credit, and the setup time, with the arcs that moved most.
A path that cannot be read stops the script.

Usage: scripts/route_correlation.py REPORTS_DIR [--count N] [--paths]
"""
import argparse
import pathlib
import sys


def load(path):
    if not path.exists():
        sys.exit(f"route correlation: {path} is missing")
    table = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"route correlation: {path}:{number}: cannot read '{line}'")
        table[fields[0]] = float(fields[1])
    if not table:
        sys.exit(f"route correlation: {path} holds no endpoint")
    return table


def read_paths(path):
    """Each path of a report_checks -format full -fields {cap slew} report, by endpoint."""
    if not path.exists():
        sys.exit(f"route correlation: {path} is missing")
    paths = {}
    lines = path.read_text().splitlines()
    index = 0
    while index < len(lines):
        if not lines[index].startswith("Startpoint:"):
            index += 1
            continue
        end = index
        while end < len(lines) and "slack (" not in lines[end]:
            end += 1
        if end == len(lines):
            sys.exit(f"route correlation: {path}:{index + 1}: a path with no slack line")
        paths.update([parse_path(path, lines, index, end)])
        index = end + 1
    if not paths:
        sys.exit(f"route correlation: {path} holds no path")
    return paths


def parse_path(path, lines, start, end):
    endpoint = None
    numbers = {}
    arcs = []
    section = "launch"
    for number in range(start, end + 1):
        line = lines[number]
        where = f"{path}:{number + 1}"
        if line.startswith("Endpoint:"):
            endpoint = line.split()[1]
            continue
        if "data arrival time" in line and section == "data":
            section = "capture"
            continue
        fields = line.split()
        if not fields or not any(c.isdigit() for c in fields[0]) and fields[0] != "-":
            continue
        try:
            if "clock network delay" in line:
                numbers[f"{section}_clock"] = float(fields[0])
            elif "clock reconvergence pessimism" in line:
                numbers["crpr"] = float(fields[0])
            elif "clock uncertainty" in line:
                numbers["uncertainty"] = float(fields[0])
            elif "library setup time" in line or "clock gating setup time" in line:
                numbers["setup"] = float(fields[0])
            elif "slack (" in line:
                numbers["slack"] = float(fields[0])
            elif section == "launch" and ("^" in fields or "v" in fields) and "/" in line:
                section = "data"
                arcs.append(parse_arc(where, fields))
            elif section == "data" and ("^" in fields or "v" in fields):
                arcs.append(parse_arc(where, fields))
        except ValueError:
            sys.exit(f"route correlation: {where}: cannot read '{line.strip()}'")
    # A set_max_delay path (the crossings) has no clock network lines; its clocks count as 0
    if any("max_delay" in lines[number] for number in range(start, end + 1)):
        numbers.setdefault("launch_clock", 0.0)
        numbers.setdefault("capture_clock", 0.0)
    for key in ("launch_clock", "capture_clock", "setup", "slack"):
        if key not in numbers:
            sys.exit(f"route correlation: {path}:{start + 1}: the path has no {key.replace('_', ' ')}")
    if endpoint is None or not arcs:
        sys.exit(f"route correlation: {path}:{start + 1}: the path has no endpoint or no arc")
    return endpoint, {"numbers": numbers, "arcs": arcs}


def parse_arc(where, fields):
    """One arc line: [cap] slew delay time edge pin (cell). An output pin's line holds the cap and the
    cell's delay; an input pin's line holds the wire's delay."""
    edge = next(i for i, field in enumerate(fields) if field in ("^", "v"))
    values = [float(field) for field in fields[:edge]]
    if len(values) not in (3, 4):
        raise ValueError(where)
    pin = fields[edge + 1]
    kind = "cell" if len(values) == 4 else "wire"
    return {"pin": pin, "kind": kind, "cap": values[0] if len(values) == 4 else None, "delay": values[-2]}


def compare_paths(reports, count):
    global_paths = read_paths(reports / "5_eco_paths_global.txt")
    extracted_paths = read_paths(reports / "5_eco_paths_extracted.txt")
    common = [name for name in extracted_paths if name in global_paths]
    print(f"paths: {len(extracted_paths)} extracted, {len(global_paths)} on global routes, {len(common)} on both")
    if not common:
        print("paths: no endpoint is reported on both, so no path is compared")
        return
    print(f"{'slack':>7} {'launch':>7} {'cells':>7} {'wires':>7} {'capture':>8} {'crpr':>6} {'setup':>6}"
          "  endpoint (each: extracted - global, ps; slack = -launch - cells - wires + capture + crpr - setup)")
    for name in sorted(common, key=lambda n: extracted_paths[n]["numbers"]["slack"])[:count]:
        new, old = extracted_paths[name], global_paths[name]
        a, b = new["numbers"], old["numbers"]
        pins_new = [arc["pin"] for arc in new["arcs"]]
        pins_old = [arc["pin"] for arc in old["arcs"]]
        def total(arcs, kind):
            return sum(arc["delay"] for arc in arcs if arc["kind"] == kind)
        same = pins_new == pins_old
        cells = total(new["arcs"], "cell") - total(old["arcs"], "cell")
        wires = total(new["arcs"], "wire") - total(old["arcs"], "wire")
        print(f"{a['slack'] - b['slack']:7.1f} {a['launch_clock'] - b['launch_clock']:7.1f} {cells:7.1f} {wires:7.1f} "
              f"{a['capture_clock'] - b['capture_clock']:8.1f} {a.get('crpr', 0.0) - b.get('crpr', 0.0):6.1f} "
              f"{a['setup'] - b['setup']:6.1f}  {name}{'' if same else ' (the paths differ)'}")
        if same:
            moves = sorted(((n["delay"] - o["delay"], n, o) for n, o in zip(new["arcs"], old["arcs"])),
                           key=lambda item: -abs(item[0]))[:3]
            for change, n, o in moves:
                cap = "" if n["cap"] is None else f", cap {o['cap']:.1f} -> {n['cap']:.1f} fF"
                print(f"{'':8}{change:+6.1f} ps {n['kind']} at {n['pin']}{cap}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--paths", action="store_true")
    args = parser.parse_args()
    reports = pathlib.Path(args.reports)
    global_routes = load(reports / "5_eco_slack_global.txt")
    extracted = load(reports / "5_eco_slack_extracted.txt")
    common = sorted(set(global_routes) & set(extracted), key=lambda name: extracted[name])
    if not common:
        sys.exit("route correlation: the two tables share no endpoint")
    changes = sorted(extracted[name] - global_routes[name] for name in common)
    def share(p):
        return changes[min(len(changes) - 1, int(p * len(changes)))]
    print(f"endpoints {len(common)}: worst on global routes {min(global_routes[n] for n in common):.1f} ps, "
          f"extracted {extracted[common[0]]:.1f} ps")
    print(f"change extracted - global: min {changes[0]:.1f}, 1% {share(0.01):.1f}, 10% {share(0.1):.1f}, "
          f"median {share(0.5):.1f}, 90% {share(0.9):.1f}, max {changes[-1]:.1f} ps")
    print(f"{'extracted':>9} {'global':>8} {'change':>7}  endpoint")
    for name in common[:args.count]:
        print(f"{extracted[name]:9.1f} {global_routes[name]:8.1f} {extracted[name] - global_routes[name]:7.1f}  {name}")
    if args.paths:
        compare_paths(reports, args.count)


if __name__ == "__main__":
    main()
