#!/usr/bin/env python3
import json
import re
import sys

# At least this many significant digits in every nonzero figure. Three, the timer's default, gives the top's
# 220 mW total steps of 1 mW, which hid a 0.5 mW change of the standard cells between two runs.
LEAST_DIGITS = 6
NUMBER = re.compile(r'"(?:internal|switching|leakage|total)":\s*(-?)(\d+)(?:\.(\d+))?[eE][-+]?\d+')


def load(folder, name):
    text = open("%s/%s.json" % (folder, name)).read()
    for sign, whole, fraction in NUMBER.findall(text):
        digits = (whole + (fraction or "")).lstrip("0")
        if digits and len(digits) < LEAST_DIGITS:
            sys.exit("the %s power report carries %d significant digits, %d needed" % (name, len(digits), LEAST_DIGITS))
    return json.loads(re.sub(r'\\([\[\]])', r'\1', text))


def main():
    folder, log = sys.argv[1], open(sys.argv[2]).read()
    if re.search(r"^Error", log, re.M):
        sys.exit("the timer stopped: " + re.search(r"^Error.*$", log, re.M).group(0))

    design = load(folder, "design")
    macros = load(folder, "macros")
    total = design["Total"]["total"]
    macro_total = sum(item["total"] for item in macros)

    found = re.search(r"^saif\s+(\d+)\s*\nunannotated\s+(\d+)", log, re.M)
    if not found:
        sys.exit("no activity annotation report")
    saif, missing = int(found.group(1)), int(found.group(2))
    loaded = re.search(r"^unannotated_loaded_drivers (\d+)", log, re.M)
    count = re.search(r"^macro_instances (\d+)", log, re.M)
    if not loaded or not count:
        sys.exit("the timer's log is incomplete")

    print("%.4f %.4f %.2f %s %s" % ((total - macro_total) * 1e3, macro_total * 1e3, 100.0 * saif / max(saif + missing, 1),
                                    count.group(1), loaded.group(1)))


if __name__ == "__main__":
    main()
