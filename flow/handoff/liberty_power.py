import argparse
import json
import re
import sys


def load_power(path):
    text = open(path).read()
    return json.loads(re.sub(r"\\([\[\]])", r"\1", text))["Total"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing")
    parser.add_argument("power")
    parser.add_argument("target")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--area", type=float, required=True, help="die area in um2")
    parser.add_argument("--note", required=True)
    parser.add_argument("--power-net", default="VDD")
    parser.add_argument("--ground-net", default="VSS")
    arguments = parser.parse_args()

    total = load_power(arguments.power)
    for key in ("internal", "switching", "leakage"):
        if not isinstance(total.get(key), (int, float)) or total[key] <= 0:
            sys.exit(f"liberty_power: no {key} power in {arguments.power}")
    leakage_pw = total["leakage"] * 1e12
    # The block's internal and switching power at full load is carried as the clock pin's internal
    # energy, half on each edge, so a reader gets it back as energy times the clock frequency
    cycle_energy_fj = (total["internal"] + total["switching"]) * arguments.period_ps * 1e-12 * 1e15
    edge_energy = f"{cycle_energy_fj / 2:.3f}"

    text = open(arguments.timing).read()
    if 'leakage_power_unit             : 1pW' not in text or "capacitive_load_unit (1,fF)" not in text:
        sys.exit("liberty_power: the timing model's units are not pW and fF")

    text, count = re.subn(r'comment\s*:\s*"[^"]*";', f'comment : "{arguments.note}";', text, count=1)
    if count != 1:
        sys.exit("liberty_power: no library comment")

    cell = re.search(r'cell \("%s"\) \{\n(\s*)area : [0-9.]+ *\n' % re.escape(arguments.cell), text)
    if not cell:
        sys.exit(f"liberty_power: no cell {arguments.cell} with an area")
    indent = cell.group(1)
    text = (text[:cell.start()] + f'cell ("{arguments.cell}") {{\n{indent}area : {arguments.area:.3f};\n'
            f"{indent}cell_leakage_power : {leakage_pw:.1f};\n" + text[cell.end():])

    # SUPPLIES
    # The model lists the supply ports as plain inputs. They become supply pins at the corner's
    # voltage, as in the kit's cell views, so that no netlist has to drive them.
    voltage = re.search(r"\n(\s*)nom_voltage\s*:\s*([0-9.]+);\n", text)
    if not voltage:
        sys.exit("liberty_power: no nominal voltage")
    maps = (f"{voltage.group(1)}voltage_map ({arguments.power_net}, {voltage.group(2)});\n"
            f"{voltage.group(1)}voltage_map ({arguments.ground_net}, 0);\n")
    text = text[:voltage.end()] + maps + text[voltage.end():]
    for net, kind in ((arguments.power_net, "primary_power"), (arguments.ground_net, "primary_ground")):
        supply = re.search(r'\n(\s*)pin\("%s"\) \{\n\s*direction : input;\n\s*capacitance : 0\.0000;\n\s*\}\n' % net, text)
        if not supply:
            sys.exit(f"liberty_power: no supply port {net} in the model")
        indent = supply.group(1)
        text = (text[:supply.start()] + f'\n{indent}pg_pin("{net}") {{\n{indent}  voltage_name : "{net}";\n'
                f"{indent}  pg_type : {kind};\n{indent}}}\n" + text[supply.end():])

    pin = re.search(r'(\n(\s*)pin\("%s"\) \{\n(?:.*\n)*?\s*capacitance : [0-9.]+;\n)' % re.escape(arguments.clock), text)
    if not pin:
        sys.exit(f"liberty_power: no pin {arguments.clock} with a capacitance")
    inner = pin.group(2) + "  "
    group = (f"{inner}internal_power() {{\n"
             f"{inner}  rise_power(scalar) {{\n{inner}    values(\"{edge_energy}\");\n{inner}  }}\n"
             f"{inner}  fall_power(scalar) {{\n{inner}    values(\"{edge_energy}\");\n{inner}  }}\n"
             f"{inner}}}\n")
    text = text[:pin.end()] + group + text[pin.end():]

    with open(arguments.target, "w") as target:
        target.write(text)
    print(f"{arguments.target}: leakage {leakage_pw / 1e9:.3f} mW, {cycle_energy_fj:.1f} fJ a {arguments.clock} cycle "
          f"({(total['internal'] + total['switching']) * 1e3:.3f} mW at {1e6 / arguments.period_ps:.0f} MHz)")


if __name__ == "__main__":
    main()
