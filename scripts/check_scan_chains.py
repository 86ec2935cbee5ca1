#!/usr/bin/env python3
# bmu scan chain check

import fnmatch
import re
import sys
from pathlib import Path

import odb

CHAIN_COUNT = 16
SPREAD_LIMIT = 0.05
SYNCHRONIZER = "u_reset_sync.*"
STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL)")

failures = []


def report(name, passed, detail):
    print(f"check: {'pass' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def stop(message):
    print(f"check: FAIL {message}")
    print("check: scan chains FAIL")
    sys.exit(1)


def read_chains(path):
    if not Path(path).is_file():
        stop(f"cannot read {path}")
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            stop(f"{path} line {number} is not 'chain position instance': {line}")
        chain, position, name = int(fields[0]), int(fields[1]), fields[2]
        members = chains.setdefault(chain, [])
        if position != len(members):
            stop(f"{path} line {number}: chain {chain} position {position} out of order")
        members.append(name)
    return chains


def buffer_kind(inst):
    master = inst.getMaster().getName()
    if master.startswith("BUF") or master.startswith("HB"):
        return 0
    if master.startswith("INV"):
        return 1
    return None


# Longest walk through buffers and inverters, a guard against loops
# route-3's scan enable reaches some flops through 72 buffers (repair_design's trees of a 27,793-pin net), which
# the earlier guard of 64 reported as no source.
WALK_LIMIT = 1024


def source_of(iterm):
    # Walk back from an input pin through buffers and inverters; give the driver and the inversions passed
    inversions = 0
    net = iterm.getNet()
    for _ in range(WALK_LIMIT):
        if net is None:
            return None, inversions
        bterms = [bterm for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]
        if bterms:
            return bterms[0].getName(), inversions
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return None, inversions
        inst = drivers[0].getInst()
        kind = buffer_kind(inst)
        if kind is None:
            return (inst.getName(), drivers[0].getMTerm().getName()), inversions
        inversions += kind
        net = inst.findITerm("A").getNet()
    return f"no source within {WALK_LIMIT} stages", inversions


def output_reaches(inst, port):
    # Walk forward from a flop's QN through buffers and inverters to an output port
    start = inst.findITerm("QN").getNet()
    stack = [(start, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True, inversions
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            kind = buffer_kind(term.getInst())
            if kind is None and mode_gate(term):
                kind = 0
            if kind is not None:
                stack.append((term.getInst().findITerm("Y").getNet(), inversions + kind))
    return False, 0


def mode_gate(term):
    # An AND gate passes the chain when its other input is test_mode, uninverted (the scan-out gate that keeps
    # test_scan_out low in functional mode)
    inst = term.getInst()
    if not inst.getMaster().getName().startswith("AND2"):
        return False
    other = inst.findITerm("B" if term.getMTerm().getName() == "A" else "A")
    source, inversions = source_of(other)
    return source == "test_mode" and inversions % 2 == 0


# Read the database and the chain list
# To see the check fail, give it a copy of the list with the last 100 lines dropped and a reset synchronizer
# flop appended, or with two neighbours of one chain exchanged.
if len(sys.argv) != 3:
    stop("usage: check_scan_chains.py DATABASE CHAINS")
database, chain_list = sys.argv[1], sys.argv[2]
print(f"check: scan chains of {database} against {chain_list}")
chains = read_chains(chain_list)
if not chains:
    stop(f"{chain_list} lists no chain")
if not Path(database).is_file():
    stop(f"cannot read {database}")
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()

# Count and lengths
report("chain count", sorted(chains) == list(range(CHAIN_COUNT)),
       f"{len(chains)} chains numbered {sorted(chains)[:1]} to {sorted(chains)[-1:]}, need 0 to {CHAIN_COUNT - 1}")
lengths = [len(members) for members in chains.values()]
longest, shortest = max(lengths), min(lengths)
spread = (longest - shortest) / longest
report("length spread", spread <= SPREAD_LIMIT,
       f"{shortest} to {longest} flops, {100 * spread:.2f}% of the longest, limit {100 * SPREAD_LIMIT:.0f}%")

# Membership
instances = {inst.getName(): inst for inst in block.getInsts()}
storage = {name for name, inst in instances.items() if STORAGE.match(inst.getMaster().getName())}
scan_flops = {name for name in storage if not fnmatch.fnmatchcase(name, SYNCHRONIZER)}
owner = {}
repeated = []
for chain, members in chains.items():
    for name in members:
        if name in owner:
            repeated.append(name)
        owner[name] = chain
unknown = sorted(name for name in owner if name not in instances)
synchronizer = sorted(name for name in owner if fnmatch.fnmatchcase(name, SYNCHRONIZER))
outside = sorted(scan_flops - set(owner))
not_scan = sorted(name for name in owner if name in instances
                  and not instances[name].getMaster().getName().startswith("SDF"))
report("every flop in one chain", not outside and not repeated,
       f"{len(scan_flops)} flops outside the reset synchronizer, {len(outside)} in no chain {outside[:3]}, "
       f"{len(repeated)} listed twice {repeated[:3]}")
report("chain members", not unknown and not not_scan,
       f"{len(unknown)} listed names not in the database {unknown[:3]}, {len(not_scan)} not scan flops {not_scan[:3]}")
report("reset synchronizer", not synchronizer,
       f"{len(synchronizer)} of its flops in a chain {synchronizer[:3]}")

# Connections, port to port
# Only buffers and inverters may sit between neighbours, and each link must invert an even number of times
# because the shift simulation expects exactly the flops' own inversions.
for chain in sorted(chains):
    members = chains[chain]
    if any(name not in instances or name in not_scan for name in members):
        report(f"chain {chain}", False, "not traced, it lists names that are not scan flops in the database")
        continue
    problems = []
    expected = f"test_scan_in[{chain}]"
    for name in members:
        inst = instances[name]
        source, inversions = source_of(inst.findITerm("SI"))
        if source != expected or inversions % 2:
            problems.append(f"{name}/SI from {source} with {inversions} inversions, expected {expected}")
        enable, inversions = source_of(inst.findITerm("SE"))
        if enable != "test_scan_en" or inversions % 2:
            problems.append(f"{name}/SE from {enable} with {inversions} inversions")
        expected = (name, "QN")
    reached, inversions = output_reaches(instances[members[-1]], f"test_scan_out[{chain}]")
    if not reached or inversions % 2:
        problems.append(f"{members[-1]}/QN does not reach test_scan_out[{chain}] without inversion")
    report(f"chain {chain}", not problems,
           f"{len(members)} flops, test_scan_in[{chain}] {members[0]} ... {members[-1]} test_scan_out[{chain}]"
           + (f"; {len(problems)} faults, first {problems[0]}" if problems else ""))

print(f"check: scan chains {'FAIL' if failures else 'PASS'}"
      + (f" ({', '.join(failures)})" if failures else ""))
sys.exit(1 if failures else 0)
