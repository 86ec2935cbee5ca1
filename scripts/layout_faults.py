#!/usr/bin/env python3
# Layout faults for the layout check

# Write a faulty copy of a database and judge it, for example:
#   openroad -no_init -threads 4 -exit -python scripts/layout_faults.py \
#     build/flow/3_place.odb build/layout_faults/m7.odb m7-supply m7-wire m7-cell m7-port m7-fill
#   openroad -no_init -threads 4 -exit -python scripts/check_layout.py --placed \
#     build/flow/2_1_floorplan.odb build/layout_faults/m7.odb
# Every fault must turn at least one line of the check to FAIL, except m7-beside, which puts a strap on the
# free track next to a reserved one and must leave the reserved tracks free.

import re
import sys

import odb

TRACK_OFFSET = 16
RESERVE_PITCH = 192
LEFT_OUT = ("FILLER", "DECAP", "TAPCELL")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def say(text):
    print(f"faults: {text}", flush=True)


def reserved_x(block, index):
    return block.getDieArea().xMin() + TRACK_OFFSET + index * RESERVE_PITCH


def core_point(block, across):
    core = block.getCoreArea()
    x = core.xMin() + round(across * (core.xMax() - core.xMin()))
    return x, (core.yMin() + core.yMax()) // 2


def nearest_track(block, x):
    return reserved_x(block, round((x - reserved_x(block, 0)) / RESERVE_PITCH))


def slvt(db, block):
    # Swap cells to their SLVT twins until 40% of the counted cells are SLVT
    cells = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if not inst.getMaster().isBlock() and not name.startswith(LEFT_OUT) and THRESHOLD.search(name):
            cells.append(inst)
    target = int(0.4 * len(cells)) + 1
    slvt_cells = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    swapped = 0
    for inst in cells:
        if slvt_cells >= target:
            break
        name = inst.getMaster().getName()
        if name.endswith("_SL"):
            continue
        twin = db.findMaster(THRESHOLD.sub("_ASAP7_75t_SL", name))
        if twin is not None and inst.swapMaster(twin):
            slvt_cells += 1
            swapped += 1
    say(f"slvt: {swapped} cells swapped, {slvt_cells} of {len(cells)} now SLVT")


def odd_cell(db, block, tech):
    # Place a core cell whose name carries no threshold
    library = odb.dbLib_create(db, "layout_faults_core", tech, "/")
    master = odb.dbMaster_create(library, "PROBE_CELL")
    master.setType("CORE")
    master.setWidth(54)
    master.setHeight(270)
    master.setFrozen()
    inst = odb.dbInst_create(block, master, "probe_cell")
    x, y = core_point(block, 0.5)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    say("odd-cell: PROBE_CELL placed")


def unblock(block, m7):
    # Remove the blockage of one reserved track
    blockage = next(item for item in block.getObstructions() if item.getBBox().getTechLayer() == m7)
    x = (blockage.getBBox().xMin() + blockage.getBBox().xMax()) // 2
    odb.dbObstruction_destroy(blockage)
    say(f"unblock: blockage at x = {x} dbu removed")


def bare_via(block, tech, m6):
    # Route one signal net with a via that has no point, which no router writes
    net = next(net for net in block.getNets() if not net.isSpecial() and net.getWire() is None
               and len(net.getITerms()) >= 2)
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(m6, "ROUTED")
    encoder.addTechVia(tech.findVia("VIA67"))
    encoder.end()
    say(f"bare-via: {net.getName()} given a via without a point")


def m7_supply(block, m7):
    # Add a supply strap along one reserved track
    net = next(net for net in block.getNets() if net.getSigType() == "POWER")
    x, y = core_point(block, 0.5)
    x = nearest_track(block, x)
    swire = odb.dbSWire_create(net, "ROUTED")
    odb.dbSBox_create(swire, m7, x - 16, y - 2000, x + 16, y + 2000, "STRIPE")
    say(f"m7-supply: {net.getName()} strap at x = {x} dbu")


def m7_beside(block, m7):
    # Control: a strap on the track east of a reserved one must not be counted
    net = next(net for net in block.getNets() if net.getSigType() == "POWER")
    x, y = core_point(block, 0.7)
    x = nearest_track(block, x) + 64
    swire = odb.dbSWire_create(net, "ROUTED")
    odb.dbSBox_create(swire, m7, x - 16, y - 2000, x + 16, y + 2000, "STRIPE")
    say(f"m7-beside: {net.getName()} strap on the free track at x = {x} dbu")


def m7_wire(block, tech, m6, m7):
    # Route one signal net with an M6 wire, a via up and an M7 wire with a patch on a reserved track
    net = next(net for net in block.getNets() if not net.isSpecial() and net.getWire() is None
               and len(net.getITerms()) >= 2)
    x, y = core_point(block, 0.6)
    x = nearest_track(block, x)
    via = tech.findVia("VIA67")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(m6, "ROUTED")
    encoder.addPoint(x - 1000, y)
    encoder.addPoint(x, y)
    encoder.addTechVia(via)
    encoder.addPoint(x, y + 3000)
    encoder.addRect(-16, -40, 16, 0)
    encoder.end()
    say(f"m7-wire: {net.getName()} routed onto the track at x = {x} dbu")


def m7_cell(db, block, tech, m7):
    # Place a cell whose M7 pin and obstruction cross reserved tracks
    library = odb.dbLib_create(db, "layout_faults", tech, "/")
    master = odb.dbMaster_create(library, "M7_PROBE")
    master.setType("BLOCK")
    master.setWidth(1000)
    master.setHeight(1080)
    term = odb.dbMTerm_create(master, "A", "INPUT", "SIGNAL")
    pin = odb.dbMPin_create(term)
    odb.dbBox_create(pin, m7, 200, 100, 232, 400)
    odb.dbBox_create(master, m7, 0, 600, 1000, 700)
    master.setFrozen()
    inst = odb.dbInst_create(block, master, "m7_probe")
    x, y = core_point(block, 0.4)
    x = nearest_track(block, x) - 216
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    say(f"m7-cell: M7_PROBE at x = {x} dbu")


def m7_port(block, m7):
    # Give the clock port a second pin on M7 over a reserved track
    bterm = block.findBTerm("clk_core")
    die = block.getDieArea()
    x = nearest_track(block, (die.xMin() + die.xMax()) // 2 + 2000)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, m7, x - 16, die.yMax() - 200, x + 16, die.yMax())
    pin.setPlacementStatus("PLACED")
    say(f"m7-port: clk_core pin at x = {x} dbu")


def m7_fill(block, m7):
    # Drop one fill shape over a reserved track
    x, y = core_point(block, 0.3)
    x = nearest_track(block, x)
    odb.dbFill_create(block, False, 0, m7, x - 100, y, x + 100, y + 500)
    say(f"m7-fill: fill at x = {x} dbu")


def no_grid(block, m7):
    # Remove the M7 track grid
    odb.dbTrackGrid_destroy(block.findTrackGrid(m7))
    say("no-grid: M7 track grid removed")


def no_layer():
    # Replace the database by one whose technology has M1 only
    db = odb.dbDatabase.create()
    tech = odb.dbTech.create(db, "layout_faults")
    odb.dbTechLayer_create(tech, "M1", "ROUTING")
    block = odb.dbBlock_create(odb.dbChip_create(db, tech), "bmu")
    block.setDieArea(odb.Rect(0, 0, 10000, 10000))
    say("no-layer: the technology holds M1 only")
    return db


def move_pin(block, name, side, y=None):
    bterm = block.findBTerm(name)
    die = block.getDieArea()
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            layer = box.getTechLayer()
            width = box.xMax() - box.xMin()
            height = box.yMax() - box.yMin()
            low_y = box.yMin() if y is None else y - height // 2
            odb.dbBox_destroy(box)
            if side == "east":
                odb.dbBox_create(pin, layer, die.xMax() - width, low_y, die.xMax(), low_y + height)
            else:
                odb.dbBox_create(pin, layer, box.xMin(), low_y, box.xMax(), low_y + height)


def pin_side(block):
    # Move one host input to the east edge
    name = next(bterm.getName() for bterm in block.getBTerms() if bterm.getName().startswith("s_axis_host_"))
    move_pin(block, name, "east")
    say(f"pin-side: {name} moved to the east edge")


def link_order(block):
    # Move one link 2 pin above every link 0 pin
    top = max(box.yMax() for bterm in block.getBTerms() if re.match(r"(m_axis_tx|s_axis_ev)0_", bterm.getName())
              for pin in bterm.getBPins() for box in pin.getBoxes())
    name = next(bterm.getName() for bterm in block.getBTerms() if bterm.getName().startswith("m_axis_tx2_"))
    move_pin(block, name, "east", top + 2000)
    say(f"link-order: {name} moved above link 0")


def core(block):
    # Widen the core by one tenth
    area = block.getCoreArea()
    wider = odb.Rect(area.xMin(), area.yMin(), area.xMax() + (area.xMax() - area.xMin()) // 10, area.yMax())
    block.setCoreArea(wider)
    say(f"core: core widened to {wider.xMax() - wider.xMin()} dbu")


def main():
    if len(sys.argv) < 4:
        print("usage: layout_faults.py IN.odb OUT.odb FAULT...")
        sys.exit(2)
    source, target, faults = sys.argv[1], sys.argv[2], sys.argv[3:]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    if block.getDbUnitsPerMicron() != 1000:
        print("faults: the offsets below are in nanometres, but the database has "
              f"{block.getDbUnitsPerMicron()} units per micron")
        sys.exit(1)
    tech = db.getTech()
    m6 = tech.findLayer("M6")
    m7 = tech.findLayer("M7")

    actions = {
        "slvt": lambda: slvt(db, block),
        "odd-cell": lambda: odd_cell(db, block, tech),
        "unblock": lambda: unblock(block, m7),
        "bare-via": lambda: bare_via(block, tech, m6),
        "m7-supply": lambda: m7_supply(block, m7),
        "m7-beside": lambda: m7_beside(block, m7),
        "m7-wire": lambda: m7_wire(block, tech, m6, m7),
        "m7-cell": lambda: m7_cell(db, block, tech, m7),
        "m7-port": lambda: m7_port(block, m7),
        "m7-fill": lambda: m7_fill(block, m7),
        "no-grid": lambda: no_grid(block, m7),
        "pin-side": lambda: pin_side(block),
        "link-order": lambda: link_order(block),
        "core": lambda: core(block),
    }
    for fault in faults:
        if fault == "no-layer":
            db = no_layer()
            continue
        if fault not in actions:
            print(f"faults: unknown fault {fault}, choose from no-layer, {', '.join(actions)}")
            sys.exit(2)
        actions[fault]()

    odb.write_db(db, target)
    say(f"wrote {target}")


if __name__ == "__main__":
    main()
