#!/usr/bin/env python3
# Swap two scan links in a netlist copy

import re
import sys
from pathlib import Path

# Exchange the scan inputs of the second and third flops of chain 0
# The second flop then shifts into itself and drops out, so chain 0 comes out one cycle early and inverted.
netlist_path, chain_path = Path(sys.argv[1]), Path(sys.argv[2])
members = []
for line in chain_path.read_text().splitlines():
    fields = line.split()
    if len(fields) == 3 and fields[0] == "0":
        members.append(fields[2].replace("\\", ""))
if len(members) < 3:
    sys.exit("swap: chain 0 has fewer than three flops")
first, second = members[1], members[2]

text = netlist_path.read_text()
instance = re.compile(r"^\s*(SDF\S+)\s+\\?(\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
scan_input = re.compile(r"\.SI\(([^()]*)\)")
found = {}
for match in instance.finditer(text):
    if match.group(2) in (first, second):
        found[match.group(2)] = match
if len(found) != 2:
    sys.exit(f"swap: found {sorted(found)} of {first}, {second} in {netlist_path}")

nets = {name: scan_input.search(found[name].group(3)).group(1) for name in found}
pieces = []
last = 0
for name in sorted(found, key=lambda key: found[key].start()):
    match = found[name]
    other = second if name == first else first
    body = scan_input.sub(lambda _: f".SI({nets[other]})", match.group(0), count=1)
    pieces += [text[last:match.start()], body]
    last = match.end()
pieces.append(text[last:])
netlist_path.write_text("".join(pieces))
print(f"swap: {first}/SI now on {nets[second].strip()}, {second}/SI now on {nets[first].strip()}")
