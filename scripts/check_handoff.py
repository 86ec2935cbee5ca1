#!/usr/bin/env python3
# bmu hand-off views against each other

import re
import sys
from pathlib import Path

SUPPLY_USES = ("POWER", "GROUND")
PHYSICAL = re.compile(r"^\s*(FILLER\w*|DECAP\w*|TAPCELL\w*)\s", re.M)
RESERVED_PITCH_UM = 3 * 0.064
RESERVED_OFFSET_UM = 0.016
RESERVED_KEEPOUT_UM = 0.048
SHOWN = 4

failures = []


def report(name, passed, detail):
    print(f"check: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def read(path):
    if not path.is_file():
        report(f"read {path}", False, "missing")
        return None
    return path.read_text()


# LEF pins as {name: (direction, use)}, the die size and the obstructions on one layer
def lef_view(text, layer):
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", match.group(2))
        use = re.search(r"USE (\w+) ;", match.group(2))
        pins[match.group(1)] = (direction.group(1).lower() if direction else "none", use.group(1) if use else "SIGNAL")
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", text)
    obstructions = []
    block = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    current = None
    for line in block.group(1).splitlines() if block else []:
        words = line.split()
        if words[:1] == ["LAYER"]:
            current = words[1]
        elif words[:1] == ["RECT"] and current == layer:
            obstructions.append(tuple(float(value) for value in words[1:5]))
    return pins, (float(size.group(1)), float(size.group(2))) if size else None, obstructions


# Netlist ports as {name: direction}, buses by bit
def netlist_ports(text):
    module = re.search(r"^module bmu\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        return None
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?\\?(\S+?)\s*;", module.group(1), re.M):
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


# Liberty pins as {name: direction} and supply pins as {name: pg_type}
def liberty_pins(text):
    cell = re.search(r'^\s*cell\s*\("?bmu"?\)\s*\{', text, re.M)
    if not cell:
        return None, None
    body = text[cell.end():]
    pins = {match.group(1): match.group(2)
            for match in re.finditer(r'\bpin\s*\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)\s*;', body)}
    supplies = {match.group(1): match.group(2)
                for match in re.finditer(r'\bpg_pin\s*\("([^"]+)"\)\s*\{[^}]*?pg_type\s*:\s*(\w+)\s*;', body)}
    return pins, supplies


def differences(reference, other):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    turned = sorted(name for name in set(reference) & set(other) if reference[name] != other[name])
    found = [f"missing {name}" for name in missing[:SHOWN]] + [f"extra {name}" for name in extra[:SHOWN]]
    found += [f"{name} {reference[name]} against {other[name]}" for name in turned[:SHOWN]]
    return len(missing) + len(extra) + len(turned), found


def main():
    if len(sys.argv) != 2:
        print("usage: check_handoff.py HANDOFF_DIR")
        sys.exit(2)
    out = Path(sys.argv[1])

    # Abstract
    lef = read(out / "layout/bmu.lef")
    if lef is None:
        sys.exit(1)
    lef_pins, size, m7 = lef_view(lef, "M7")
    signals = {name: direction for name, (direction, use) in lef_pins.items() if use not in SUPPLY_USES}
    supplies = {name: use for name, (direction, use) in lef_pins.items() if use in SUPPLY_USES}
    print(f"check: abstract has {len(signals)} signal pins and supplies {sorted(supplies)}", flush=True)
    report("abstract supplies", sorted(supplies.values()) == ["GROUND", "POWER"],
           f"{supplies}, one power and one ground pin expected")

    # Netlists against the abstract
    for name in ("bmu.v", "bmu_physical.v"):
        text = read(out / "netlist" / name)
        if text is None:
            continue
        ports = netlist_ports(text)
        if ports is None:
            report(f"netlist {name} ports", False, "no module bmu")
            continue
        count, found = differences(signals, ports)
        report(f"netlist {name} ports", count == 0 and len(ports) > 0,
               f"{len(ports)} ports, {count} differ from the abstract {found}")
        physical = len(PHYSICAL.findall(text))
        expected = name == "bmu_physical.v"
        report(f"netlist {name} physical cells", (physical > 0) == expected,
               f"{physical} fill, tap and decap instances, {'some' if expected else 'none'} expected")

    # Timing models against the abstract
    models = sorted((out / "lib").glob("*.lib"))
    report("timing models present", len(models) > 0, f"{len(models)} in {out / 'lib'}")
    for path in models:
        pins, pg = liberty_pins(path.read_text())
        if pins is None:
            report(f"model {path.name} pins", False, "no cell bmu")
            continue
        count, found = differences(signals, pins)
        report(f"model {path.name} pins", count == 0,
               f"{len(pins)} pins, {count} differ from the abstract {found}")
        kinds = {"primary_power": "POWER", "primary_ground": "GROUND"}
        mapped = {name: kinds.get(kind, kind) for name, kind in pg.items()}
        report(f"model {path.name} supplies", mapped == supplies, f"pg_pin {pg} against the abstract's {supplies}")

    # Reserved tracks left free by the abstract's M7 obstructions
    if size is None:
        report("abstract size", False, "no SIZE")
    else:
        blocked = []
        tracks = 0
        x = RESERVED_OFFSET_UM
        while x + 0.016 <= size[0] + 1e-9:
            tracks += 1
            for box in m7:
                if box[0] < x + RESERVED_KEEPOUT_UM - 1e-6 and box[2] > x - RESERVED_KEEPOUT_UM + 1e-6:
                    blocked.append(round(x, 3))
                    break
            x += RESERVED_PITCH_UM
        covered = sum(box[2] - box[0] for box in m7) / size[0]
        report("abstract leaves the reserved M7 tracks free", tracks > 0 and not blocked and covered > 0.3,
               f"{len(blocked)} of {tracks} reserved tracks under an obstruction {blocked[:SHOWN]}, "
               f"{100 * covered:.1f}% of the width obstructed on M7")

    if failures:
        print(f"check: FAILED {len(failures)}: {', '.join(failures)}")
        sys.exit(1)
    print("check: views agree")


if __name__ == "__main__":
    main()
