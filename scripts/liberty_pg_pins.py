#!/usr/bin/env python3
# bmu timing model supply pins

import re
import sys

SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}

# write_timing_model lists the supplies as plain input pins, which the SoC's timer would take for signal inputs
# left open, so each becomes a pg_pin with a voltage map at the library's nominal voltage.
def main():
    if len(sys.argv) != 2:
        print("usage: liberty_pg_pins.py MODEL.lib")
        sys.exit(2)
    path = sys.argv[1]
    text = open(path).read()

    voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;", text, re.M)
    if not voltage:
        print(f"pg pins: FAIL {path} has no nom_voltage")
        sys.exit(1)
    maps = f"  voltage_map (VDD, {voltage.group(1)});\n  voltage_map (VSS, 0.0);\n"
    text = text.replace(voltage.group(0), voltage.group(0) + "\n" + maps, 1)

    for name, kind in SUPPLIES.items():
        pattern = re.compile(r'^(\s*)pin\("%s"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}' % name, re.M)
        text, count = pattern.subn(lambda match: f'{match.group(1)}pg_pin("{name}") {{\n{match.group(1)}  '
                                   f'voltage_name : {name};\n{match.group(1)}  pg_type : {kind};\n{match.group(1)}}}',
                                   text)
        if count != 1:
            print(f"pg pins: FAIL {path} has {count} plain pins {name}, expected 1")
            sys.exit(1)
    open(path, "w").write(text)
    print(f"pg pins: {path} supplies VDD at {voltage.group(1)} V and VSS as pg_pin")


if __name__ == "__main__":
    main()
