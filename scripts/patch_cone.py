#!/usr/bin/env python3
"""Input logic of chosen registers in a synthesized netlist, for flow/patch.tcl

usage: patch_cone.py NETLIST REGISTERS OUT LEF...

REGISTERS holds one regular expression a line (# starts a comment), matched against whole instance names.
Every register that matches has its D input's logic traced back to registers, macros and ports. A line
'fanout REGEX' also takes every register whose D input's logic reads a matching register. OUT lists the
cells of that logic, their nets, the registers' pins at its edge, and for each register its master and the
registers that share its clock, nearest name first, for flow/patch.tcl to rebuild and to clock a register
that the database does not hold.
"""

import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram|fakeregfile)")


def pin_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def read_netlist(path):
    cells = {}
    cell_start = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\($")
    connection = re.compile(r"\.(\w+)\((.*)\)")
    with open(path) as stream:
        current = None
        for line in stream:
            if current is None:
                match = cell_start.match(line.rstrip())
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    name = match.group(2).lstrip("\\")
                    current = (name, match.group(1), {})
                continue
            match = connection.search(line)
            if match:
                net = match.group(2).strip().lstrip("\\").strip()
                current[2][match.group(1)] = net
            if line.strip().startswith(");"):
                cells[current[0]] = (current[1], current[2])
                current = None
    return cells


def common_prefix(first, second):
    length = 0
    while length < min(len(first), len(second)) and first[length] == second[length]:
        length += 1
    return first[:length]


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    netlist, registers_file, out_file = sys.argv[1:4]
    directions = pin_directions(sys.argv[4:])

    print(f"patch_cone: reading {netlist}", flush=True)
    cells = read_netlist(netlist)
    print(f"patch_cone: {len(cells)} cells", flush=True)

    driver = {}
    for name, (master, pins) in cells.items():
        if master not in directions:
            sys.exit(f"patch_cone: no LEF view of {master} ({name})")
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                if net in driver:
                    sys.exit(f"patch_cone: net {net} has two drivers")
                driver[net] = (name, pin)

    patterns = []
    fanout_patterns = []
    with open(registers_file) as stream:
        for line in stream:
            line = line.split("#", 1)[0].strip()
            words = line.split()
            if len(words) == 2 and words[0] == "fanout":
                fanout_patterns.append(re.compile(words[1]))
            elif len(words) == 1:
                patterns.append(re.compile(words[0]))
            elif words:
                sys.exit(f"patch_cone: unparsed line in {registers_file}: {line}")
    targets = set(name for name in cells if any(p.fullmatch(name) for p in patterns + fanout_patterns))
    if not targets:
        sys.exit("patch_cone: no register matches")

    # Follow each fanout register's outputs through logic to the registers that read them
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if directions[master].get(pin) == "INPUT":
                loads.setdefault(net, []).append((name, pin))
    sources = [name for name in cells if any(p.fullmatch(name) for p in fanout_patterns)]
    pending = [net for name in sources for pin, net in cells[name][1].items()
               if directions[cells[name][0]].get(pin) == "OUTPUT"]
    seen = set()
    reached = 0
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if SEQUENTIAL.match(master):
                if pin != "D":
                    sys.exit(f"patch_cone: {name} pin {pin} reads a fanout register, which the patch cannot rebuild")
                if name not in targets:
                    reached += 1
                targets.add(name)
                continue
            for output_pin, output_net in pins.items():
                if directions[master].get(output_pin) == "OUTPUT":
                    pending.append(output_net)
    if fanout_patterns:
        print(f"patch_cone: {len(sources)} fanout registers reach {reached} more", flush=True)
    targets = sorted(targets)
    for name in targets:
        if not SEQUENTIAL.match(cells[name][0]) or "D" not in cells[name][1]:
            sys.exit(f"patch_cone: {name} is not a register with a D input")
    print(f"patch_cone: {len(targets)} registers", flush=True)

    # Trace back from each D input
    cone = set()
    boundary = {}
    pending = [cells[name][1]["D"] for name in targets]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"\d+'[bh][01]", net):
            sys.exit(f"patch_cone: constant {net} in the logic")
        if net not in driver:
            boundary[net] = ("port", net)
            continue
        name, pin = driver[net]
        master, pins = cells[name]
        if SEQUENTIAL.match(master):
            boundary[net] = ("inst", name, pin)
            continue
        cone.add(name)
        for input_pin, input_net in pins.items():
            if directions[master].get(input_pin) == "INPUT":
                pending.append(input_net)

    # Number the nets
    net_id = {}
    for net in sorted(seen):
        net_id[net] = len(net_id)

    with open(out_file, "w") as out:
        for net in sorted(boundary):
            kind = boundary[net]
            out.write(f"edge {net_id[net]} {' '.join(kind)}\n")
        for name in sorted(cone):
            master, pins = cells[name]
            out.write(f"cell {name} {master}\n")
            for pin, net in sorted(pins.items()):
                out.write(f"pin {name} {pin} {net_id[net]}\n")
        for name in targets:
            out.write(f"target {name} D {net_id[cells[name][1]['D']]}\n")
        for name in targets:
            master, pins = cells[name]
            clock = pins.get("CLK")
            peers = sorted((other for other, (other_master, other_pins) in cells.items()
                            if other != name and other not in targets and SEQUENTIAL.match(other_master)
                            and other_pins.get("CLK") == clock and "D" in other_pins),
                           key=lambda other: (-len(common_prefix(name, other)), other))[:20]
            outputs = [pin for pin in pins if directions[master].get(pin) == "OUTPUT"]
            out.write(f"register {name} {master} {','.join(outputs)} {' '.join(peers)}\n")

    print(f"patch_cone: {len(cone)} cells, {len(seen)} nets, {len(boundary)} at the edge, written to {out_file}")


if __name__ == "__main__":
    main()
