#!/usr/bin/env python3
import argparse
import re
import sys

from power_ratio_result import load

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.loads = {}


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


# NETLIST READER
# Enough of structural Verilog for the flow's written netlists: declarations, instances with named pins and assigns
def tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def expression(items, position, module):
    token = items[position]
    if token == "{":
        bits = []
        position += 1
        while items[position] != "}":
            more, position = expression(items, position, module)
            bits += more
            if items[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token or token.isdigit():
        width = int(token.split("'")[0]) if "'" in token else 32
        return ["'constant"] * width, position + 1
    name = name_of(token)
    position += 1
    if position < len(items) and items[position] == "[":
        first = int(items[position + 1])
        if items[position + 2] == ":":
            last = int(items[position + 3])
            position += 5
            step = -1 if first >= last else 1
            return ["%s[%d]" % (name, bit) for bit in range(first, last + step, step)], position
        return ["%s[%d]" % (name, first)], position + 3
    if name in module.ranges:
        first, last = module.ranges[name]
        step = -1 if first >= last else 1
        return ["%s[%d]" % (name, bit) for bit in range(first, last + step, step)], position
    return [name], position


def pin_bits(pin, width, master, modules):
    if master in modules and pin in modules[master].ranges:
        first, last = modules[master].ranges[pin]
        step = -1 if first >= last else 1
        return ["%s[%d]" % (pin, bit) for bit in range(first, last + step, step)]
    if width == 1:
        return [pin]
    return ["%s[%d]" % (pin, bit) for bit in range(width - 1, -1, -1)]


def read_netlists(paths):
    statements = []
    for path in paths:
        items = tokens(path)
        start = 0
        for index, token in enumerate(items):
            if token in (";", "endmodule"):
                statements.append(items[start:index + 1])
                start = index + 1

    modules = {}
    module = None
    pending = []
    for statement in statements:
        if statement[0] == "endmodule":
            module = None
            continue
        if statement[0] == "module":
            module = Module(name_of(statement[1]))
            modules[module.name] = module
            continue
        if module is None:
            continue
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire"):
            position = 1
            span = None
            if statement[position] == "[":
                span = (int(statement[position + 1]), int(statement[position + 3]))
                position += 5
            for token in statement[position:-1]:
                if token == ",":
                    continue
                name = name_of(token)
                if span:
                    module.ranges[name] = span
                if keyword != "wire":
                    module.ports[name] = keyword
            continue
        pending.append((module, statement))

    for module, statement in pending:
        if statement[0] == "assign":
            target, position = expression(statement, 1, module)
            source, position = expression(statement, position + 1, module)
            for lhs, rhs in zip(target, source):
                instance = Instance("'assign", "assign %s" % lhs)
                instance.pins = {"A": rhs, "Y": lhs}
                module.loads.setdefault(rhs, []).append((instance, "A"))
            continue
        instance = Instance(name_of(statement[0]), name_of(statement[1]))
        position = 3
        while statement[position] == ".":
            pin = name_of(statement[position + 1])
            position += 3
            bits = []
            if statement[position] != ")":
                bits, position = expression(statement, position, module)
            position += 1
            for pin_name, net in zip(pin_bits(pin, len(bits), instance.master, modules), bits):
                instance.pins[pin_name] = net
                module.loads.setdefault(net, []).append((instance, pin_name))
            if statement[position] == ",":
                position += 1
    return modules


# CHAIN TRACE
# A chain is followed from scan_in[k] through buffers, inverters and scan flops (each flop inverts from SI to QN)
# and through hardened blocks, whose own chains are traced alike
def scan_sinks(module, modules, net, parity, depth=0):
    sinks = []
    if depth > 64:
        return sinks
    if re.match(r"scan_out\[\d+\]$", net) and module.ports.get("scan_out") == "output":
        sinks.append(("port", net, parity))
    for instance, pin in module.loads.get(net, []):
        master = instance.master
        if master in modules:
            found = re.match(r"scan_in\[(\d+)\]$", pin)
            if found:
                sinks.append(("block", instance, int(found.group(1)), parity))
        elif master.startswith("SDF"):
            if pin == "SI":
                sinks.append(("flop", instance, parity))
        elif re.match(r"(BUF|HB|INV|'assign)", master) and pin == "A" and "Y" in instance.pins:
            inverting = 1 if master.startswith("INV") else 0
            sinks += scan_sinks(module, modules, instance.pins["Y"], parity ^ inverting, depth + 1)
    return sinks


def trace_chain(module, modules, chain):
    net = "scan_in[%d]" % chain
    flops = 0
    inversions = 0
    hops = []
    seen = set()
    while True:
        sinks = scan_sinks(module, modules, net, 0)
        if len(sinks) != 1:
            return None, "net %s after %d flops reaches %d scan inputs" % (net, flops, len(sinks))
        kind = sinks[0][0]
        if kind == "port":
            inversions += sinks[0][2]
            if sinks[0][1] != "scan_out[%d]" % chain:
                return None, "ends at %s" % sinks[0][1]
            return (flops, inversions, hops), "traced"
        if kind == "block":
            _, instance, inner, parity = sinks[0]
            inversions += parity
            hops.append((instance.master, instance.name, inner))
            net = instance.pins.get("scan_out[%d]" % inner)
            if net is None:
                return None, "%s scan_out[%d] is unconnected" % (instance.name, inner)
            continue
        _, instance, parity = sinks[0]
        if instance.name in seen:
            return None, "loop at %s" % instance.name
        seen.add(instance.name)
        flops += 1
        if "QN" in instance.pins:
            inversions += parity + 1
            net = instance.pins["QN"]
        elif "Q" in instance.pins:
            inversions += parity
            net = instance.pins["Q"]
        else:
            return None, "%s has no connected output" % instance.name


def reported_lengths(text):
    lengths = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) >= 6 and fields[0] == "chain" and fields[4] == "flops":
            lengths[int(fields[1])] = int(fields[5])
    return lengths


def chains(arguments):
    modules = read_netlists(arguments.netlists)
    if arguments.top not in modules:
        sys.exit("no module %s in the netlists" % arguments.top)
    reports = {}
    for item in arguments.report:
        level, path = item.split("=", 1)
        reports[level] = reported_lengths(open(path).read())

    def chain_numbers(module):
        if module.ports.get("scan_in") != "input" or "scan_in" not in module.ranges:
            return []
        first, last = module.ranges["scan_in"]
        return list(range(min(first, last), max(first, last) + 1))

    inner = {}
    problems = []
    top = modules[arguments.top]
    numbers = chain_numbers(top)
    if not numbers:
        sys.exit("%s has no scan_in bus" % arguments.top)
    for chain in numbers:
        traced, detail = trace_chain(top, modules, chain)
        if traced is None:
            problems.append("chain %d of %s: %s" % (chain, top.name, detail))
            continue
        flops, inversions, hops = traced
        total = flops
        listed = chain in reports.get(top.name, {})
        if reports.get(top.name, {}).get(chain, 0) != flops:
            problems.append("chain %d of %s: %d own flops traced, %d reported"
                            % (chain, top.name, flops, reports.get(top.name, {}).get(chain, 0)))
        for master, instance, number in hops:
            if (master, number) not in inner:
                inner[master, number] = trace_chain(modules[master], modules, number)
            block_trace, block_detail = inner[master, number]
            reported = reports.get(master, {}).get(number)
            listed = listed or reported is not None
            if block_trace is None:
                problems.append("chain %d of %s: %s" % (number, master, block_detail))
                continue
            if block_trace[2]:
                problems.append("chain %d of %s passes another block" % (number, master))
            if reported != block_trace[0]:
                problems.append("chain %d of %s: %d flops traced, %s reported" % (number, master, block_trace[0], reported))
            total += block_trace[0]
            inversions += block_trace[1]
        if not listed:
            problems.append("chain %d of %s: no chain report lists it" % (chain, top.name))
        path = ",".join("%s:%d" % (instance, number) for _, instance, number in hops) or "-"
        print("chain %d length %d inverted %d through %s" % (chain, total, inversions % 2, path))
    problems = list(dict.fromkeys(problems))
    if problems:
        for problem in problems[:10]:
            print("problem " + problem)
        sys.exit("%d chain problems, first: %s" % (len(problems), problems[0]))


# POWER FIGURES
# Standard cells are the design's total less every macro instance, group by group, as for the functional figures
def power(arguments):
    log = open(arguments.log).read()
    if re.search(r"^Error", log, re.M):
        sys.exit("the timer stopped: " + re.search(r"^Error.*$", log, re.M).group(0))
    design = load(arguments.folder, "design")
    macros = load(arguments.folder, "macros")
    found = re.search(r"^saif\s+(\d+)\s*\nunannotated\s+(\d+)", log, re.M)
    if not found:
        sys.exit("no activity annotation report")
    loaded = re.search(r"^unannotated_loaded_drivers (\d+)", log, re.M)
    count = re.search(r"^macro_instances (\d+)", log, re.M)
    if not loaded or not count:
        sys.exit("the timer's log is incomplete")
    if len(macros) != int(count.group(1)):
        sys.exit("the macro report holds %d instances, the timer found %s" % (len(macros), count.group(1)))

    for part in ("internal", "switching", "leakage", "total"):
        macro_part = sum(item[part] for item in macros)
        print("cells_%s_mw %.4f" % (part, (design["Total"][part] - macro_part) * 1e3))
        print("macros_%s_mw %.4f" % (part, macro_part * 1e3))
    saif, missing = int(found.group(1)), int(found.group(2))
    print("annotated_pct %.2f" % (100.0 * saif / max(saif + missing, 1)))
    print("macro_instances %s" % count.group(1))
    print("unannotated_loaded_drivers %s" % loaded.group(1))


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    trace = steps.add_parser("chains")
    trace.add_argument("--top", required=True)
    trace.add_argument("--report", action="append", default=[], help="LEVEL=FILE, the level's chain report")
    trace.add_argument("netlists", nargs="+")
    figures = steps.add_parser("power")
    figures.add_argument("folder")
    figures.add_argument("log")
    arguments = parser.parse_args()
    if arguments.step == "chains":
        chains(arguments)
    else:
        power(arguments)


if __name__ == "__main__":
    main()
