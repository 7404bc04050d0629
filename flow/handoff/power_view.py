import argparse
import csv
import json
import re
import sys
import tomllib

DROP = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (.+)$")
TOTAL = re.compile(r"^[0-9.]+ mW on the run (\S+), mode (\S+), corner (\S+)$")
WINDOW = re.compile(r"^(\S+): (idle|full load)\s+(\d+) cycles\s+([0-9.]+) us\s+standard cells\s+([0-9.]+) mW\s+"
                    r"macros\s+([0-9.]+) mW")
RATIO = re.compile(r"^(\S+): ratio ([0-9.]+)% idle to full load")
SHIFT = re.compile(r"^SHIFT POWER PASS: \S+ at (\S+), (\d+) shift cycles at (\d+) ns: standard cells ([0-9.]+) mW .*"
                   r"macros ([0-9.]+) mW")


def fail(message):
    sys.exit(f"power_view: {message}")


def signoff_report(path, level):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"no sign-off report for {level} ({path}: {error})")
    checks = report.get("checks", {})
    for name in ("power", "ir"):
        if name not in checks or checks[name].get("status") not in ("pass", "open", "fail"):
            fail(f"{path} holds no judged {name} check")
    return checks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--block-report", required=True)
    parser.add_argument("--ratio-log", required=True)
    parser.add_argument("--shift-log", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--power", required=True, help="CSV of power and drop figures to write")
    parser.add_argument("--bumps", required=True, help="CSV of bump feed points to write")
    arguments = parser.parse_args()
    if not arguments.run.strip():
        fail("the run that made the databases is not named")

    rows = []

    # SIGN-OFF POWER AND DROP
    for level, path in (("top", arguments.top_report), ("slice", arguments.block_report)):
        checks = signoff_report(path, level)
        estimates = [note for note in checks["power"].get("notes", []) if "estimate" in note]
        source = f"signoff power check, {path}, {arguments.run}"
        if estimates:
            source += f"; sign-off notes that {'; '.join(estimates)}"
        figures = {name: entry["value"] for name, entry in checks["power"]["figures"].items()}
        total = next((item["text"] for item in checks["power"]["items"] if item["name"] == "total"), "")
        found = TOTAL.match(total)
        if not found:
            fail(f"{path}: unread power total '{total}'")
        workload, mode, corner = found.groups()
        for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                     "macro_power_mw"):
            if name not in figures:
                fail(f"{path}: no figure {name}")
            rows.append([level, name.removesuffix("_mw"), mode, f"full load ({workload})", corner,
                         f"{figures[name]:.3f}", "mW", source])
        for item in checks["ir"]["items"]:
            if not item["name"].startswith("drop/"):
                continue
            found = DROP.match(item["text"])
            if not found:
                fail(f"{path}: unread drop '{item['text']}'")
            percent, limit, millivolts, place = found.groups()
            net = item["name"].split("/", 1)[1]
            source = f"signoff ir check, {path}, {arguments.run}, worst at {place}, limit {limit}%"
            rows.append([level, f"static_drop_{net}", mode, f"full load ({workload})", corner, percent, "%", source])
            rows.append([level, f"static_drop_{net}", mode, f"full load ({workload})", corner, millivolts, "mV",
                         source])

    # IDLE AND FULL LOAD
    log = open(arguments.ratio_log).read().splitlines()
    if not log or log[-1] not in ("POWER RATIO PASS", "POWER RATIO FAIL"):
        fail(f"{arguments.ratio_log} has no verdict")
    windows = [WINDOW.match(line) for line in log]
    windows = [found for found in windows if found]
    ratio = next((found for found in map(RATIO.match, log) if found), None)
    if len(windows) != 2 or not ratio:
        fail(f"{arguments.ratio_log} gives no idle and full-load figures")
    source = f"scripts/power_ratio, {arguments.ratio_log}, {arguments.run}"
    for found in windows:
        level, window, cycles, _, cells, macros = found.groups()
        label = "idle (no fragments, minimum sweep rate)" if window == "idle" else "full load (bench workload)"
        label += f", {cycles} cycles"
        rows.append(["block", "standard_cell_power", "func", label, "TT", cells, "mW", source])
        rows.append(["block", "macro_power", "func", label, "TT", macros, "mW",
                     source + ", estimate from the typical-only macro views"])
    rows.append(["block", "idle_to_full_ratio", "func", "standard cells", "TT", ratio.group(2), "%", source])

    # SCAN SHIFT
    log = open(arguments.shift_log).read().splitlines()
    found = SHIFT.match(log[-1]) if log else None
    if not found:
        fail(f"{arguments.shift_log} has no passing shift power figures")
    corner, cycles, period, cells, macros = found.groups()
    source = f"scripts/shift_power, {arguments.shift_log}, {arguments.run}"
    label = f"scan shift with random data, {cycles} cycles at {period} ns"
    rows.append(["block", "standard_cell_power", "shift", label, corner, cells, "mW", source])
    rows.append(["block", "macro_power", "shift", label, corner, macros, "mW",
                 source + ", estimate from the typical-only macro views"])

    with open(arguments.power, "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(["level", "figure", "mode", "window", "corner", "value", "unit", "source"])
        writer.writerows(rows)

    # BUMPS
    config = tomllib.load(open(arguments.config, "rb"))
    sources = config.get("power", {}).get("sources", {})
    if not sources:
        fail(f"{arguments.config} gives no bump feed points")
    with open(arguments.bumps, "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(["net", "layer", "x_um", "y_um"])
        for net in sorted(sources):
            for layer, x, y in sources[net]:
                writer.writerow([net, layer, f"{x:.3f}", f"{y:.3f}"])


if __name__ == "__main__":
    main()
