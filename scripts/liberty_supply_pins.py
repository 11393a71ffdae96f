#!/usr/bin/env python3
# ==============================================================================
# liberty_supply_pins.py
# Supply pins of the LEF added to a Liberty model
# ==============================================================================

import argparse
import re
import sys

RAILS = {"POWER": ("VDD", "primary_power"), "GROUND": ("VSS", "primary_ground")}


def fail(message):
    print(f"liberty_supply_pins: ERROR: {message}")
    sys.exit(1)


def supply_pins(lef_path):
    with open(lef_path) as stream:
        text = stream.read()
    pins = []
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)\s*;", body, re.M)
        if use and use.group(1) in RAILS:
            pins.append((name, use.group(1)))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("liberty")
    args = parser.parse_args()

    pins = supply_pins(args.lef)
    uses = {use for _, use in pins}
    if uses != set(RAILS):
        fail(f"{args.lef} has supply pins of the uses {sorted(uses)}, not POWER and GROUND")

    with open(args.liberty) as stream:
        text = stream.read()
    if "pg_pin" in text or "voltage_map" in text:
        fail(f"{args.liberty} already has supply pins")

    voltage = re.search(r"^[ \t]*nom_voltage[ \t]*:[ \t]*([0-9.]+)[ \t]*;", text, re.M)
    if not voltage:
        fail(f"{args.liberty} has no nom_voltage")
    cells = list(re.finditer(r"^([ \t]*)cell[ \t]*\([ \t]*\"?[^\s\")]+\"?[ \t]*\)[ \t]*\{[ \t]*$", text, re.M))
    if len(cells) != 1:
        fail(f"{args.liberty} holds {len(cells)} cells, not one")

    # Rails after nom_voltage, supply pins at the head of the cell
    maps = (f"  voltage_map (VDD, {voltage.group(1)});\n"
            f"  voltage_map (VSS, 0.0);\n")
    indent = cells[0].group(1) + "  "
    groups = "".join(f"{indent}pg_pin ({name}) {{\n"
                     f"{indent}  voltage_name : {RAILS[use][0]};\n"
                     f"{indent}  pg_type      : {RAILS[use][1]};\n"
                     f"{indent}}}\n" for name, use in pins)
    cell_end = cells[0].end() + 1
    text = text[:cell_end] + groups + text[cell_end:]
    voltage_end = text.index("\n", voltage.end()) + 1
    text = text[:voltage_end] + maps + text[voltage_end:]

    with open(args.liberty, "w") as stream:
        stream.write(text)
    print(f"liberty_supply_pins: {len(pins)} supply pins added to {args.liberty}")


if __name__ == "__main__":
    main()
