#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("signoff", help="folder that holds each level's sign-off run, such as build/signoff")
parser.add_argument("run", help="run number, for the file names and the first line")
parser.add_argument("source", help="what built the databases, for the first line")
parser.add_argument("--out", default="runs")
arguments = parser.parse_args()

for level in ("fpr_slice", "fpr_top"):
    for check, corner in (("setup", "SS"), ("hold", "FF")):
        report = f"{arguments.signoff}/{level}/timing/func/{corner}/{check}.rpt"
        paths = []
        current = None
        for line in open(report).read().splitlines():
            if line.startswith("Startpoint"):
                current = [line]
            elif current is not None:
                current.append(line)
                found = re.search(r"^\s*(-?[0-9.]+)\s+slack", line)
                if found:
                    paths.append((float(found.group(1)), current))
                    current = None
        if not paths:
            sys.exit(f"worst_paths: no path with a slack in {report}")
        slack, lines = min(paths, key=lambda path: path[0])
        target = f"{arguments.out}/{level}_run{arguments.run}_worst_{check}.txt"
        with open(target, "w") as out:
            out.write(f"Worst path (least slack) of sign-off's func {corner} {check} report "
                      f"(timing/func/{corner}/{check}.rpt), unchanged, {level.removeprefix('fpr_')} run "
                      f"{arguments.run} at its final database ({arguments.source}), written by scripts/worst_paths.py.\n\n")
            out.write("\n".join(lines) + "\n")
        print(f"{target}: {len(paths)} paths, least slack {slack} ns")
