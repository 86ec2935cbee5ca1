#!/usr/bin/env python3
# bmu floorplan check

import re
import sys
from pathlib import Path

import odb

# The outline of RTL freeze was sized at 52%; the RTL at STAGE_DEPTH 4 fills the same outline to 53.1 to 53.6%
TARGET_UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.5
HALO_UM = 1.08
COLLAR_CHANNEL_UM = 16.0
TOP_SIGNAL_LAYER = "M7"
M7_PITCH_UM = 0.064
M7_OFFSET_UM = 0.016
SLVT_LIMIT = 32.0
TAP_MASTER = "TAPCELL_ASAP7_75t_R"
PIN_ORDER = "doc/link_pin_order.csv"

failures = []


def report(name, passed, detail):
    print(f"check: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def load(path):
    if not Path(path).is_file():
        print(f"check: FAIL cannot read {path}")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return db, block, block.getDbUnitsPerMicron()


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def plain(name):
    return name.replace("\\", "")


def overlaps(a, b):
    # Boxes that only touch do not overlap; the margin absorbs rounding of the halo edge in micrometres
    margin = 1e-6
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


def area_of(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def check_floorplan_database(path):
    db, block, dbu = load(path)
    core = box_um(block.getCoreArea(), dbu)
    width = core[2] - core[0]
    height = core[3] - core[1]
    report("outline", abs(width / height - ASPECT) <= 0.01,
           f"core {width:.2f} x {height:.2f} um, aspect {width / height:.3f}")
    used = sum(area_of(inst.getMaster(), dbu) for inst in block.getInsts())
    utilization = 100.0 * used / (width * height)
    report("utilization at floorplan", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{utilization:.1f}% of the core (cells, taps and macros), target {TARGET_UTILIZATION}%")


def macro_pin_edge(inst, dbu):
    # fakeram pins all lie on one vertical edge; report which side of the placed macro it is
    box = box_um(inst.getBBox(), dbu)
    xs = []
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            continue
        pins = box_um(iterm.getBBox(), dbu)
        xs.append((pins[0] + pins[2]) / 2)
    centre = sum(xs) / len(xs)
    return "west" if centre < (box[0] + box[2]) / 2 else "east"


def check_macros(block, dbu):
    core = box_um(block.getCoreArea(), dbu)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report("macro count", len(macros) == 21, f"{len(macros)} macros")

    unplaced = [plain(m.getName()) for m in macros if m.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    report("macros fixed", not unplaced, f"{len(unplaced)} not fixed {unplaced[:3]}")

    outside = []
    off_grid = []
    grid = block.getDb().getTech().getManufacturingGrid()
    for inst in macros:
        box = box_um(inst.getBBox(), dbu)
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            outside.append(plain(inst.getName()))
        x, y = inst.getLocation()
        if x % grid or y % grid:
            off_grid.append(plain(inst.getName()))
    report("macros inside the core", not outside, f"{len(outside)} outside {outside[:3]}")
    report("macros on the manufacturing grid", not off_grid, f"{len(off_grid)} off grid {off_grid[:3]}")

    clashes = []
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if overlaps(box_um(first.getBBox(), dbu), box_um(second.getBBox(), dbu)):
                clashes.append((plain(first.getName()), plain(second.getName())))
    report("macros apart", not clashes, f"{len(clashes)} overlapping pairs {clashes[:2]}")

    by_name = {plain(m.getName()): m for m in macros}

    # Frame store banks
    bank_faults = []
    rows = {"north": [], "south": []}
    for bank in range(6):
        low = by_name.get(f"u_frame_store.g_bank[{bank}].u_half_lo.u_macro")
        high = by_name.get(f"u_frame_store.g_bank[{bank}].u_half_hi.u_macro")
        if low is None or high is None:
            bank_faults.append(f"bank {bank} missing")
            continue
        low_box = box_um(low.getBBox(), dbu)
        high_box = box_um(high.getBBox(), dbu)
        if low.getOrient() != "MY" or high.getOrient() != "R0":
            bank_faults.append(f"bank {bank} orientations {low.getOrient()} {high.getOrient()}")
        if macro_pin_edge(low, dbu) != "east" or macro_pin_edge(high, dbu) != "west":
            bank_faults.append(f"bank {bank} pins do not face the channel")
        channel = high_box[0] - low_box[2]
        if abs(channel - COLLAR_CHANNEL_UM) > 0.01:
            bank_faults.append(f"bank {bank} channel {channel:.3f} um")
        if abs(low_box[1] - high_box[1]) > 1e-6:
            bank_faults.append(f"bank {bank} halves not level")
        if abs(low_box[3] - core[3]) < 1e-6:
            rows["north"].append(bank)
        elif abs(low_box[1] - core[1]) < 1e-6:
            rows["south"].append(bank)
        else:
            bank_faults.append(f"bank {bank} touches neither core edge")
    if len(rows["north"]) != 3 or len(rows["south"]) != 3:
        bank_faults.append(f"rows north {rows['north']} south {rows['south']}")
    report("frame store banks", not bank_faults,
           "; ".join(bank_faults) if bank_faults else
           f"six banks MY/R0 around {COLLAR_CHANNEL_UM} um collar channels, banks {rows['north']} flush north, "
           f"{rows['south']} flush south")

    store = [m for name, m in by_name.items() if name.startswith("u_frame_store.")]
    store_east = max(box_um(m.getBBox(), dbu)[2] for m in store) if store else core[0]
    east_faults = []
    east = [m for name, m in by_name.items() if not name.startswith("u_frame_store.")]
    for inst in east:
        name = plain(inst.getName())
        box = box_um(inst.getBBox(), dbu)
        if name.startswith("u_window."):
            if inst.getOrient() != "R0" or macro_pin_edge(inst, dbu) != "west":
                east_faults.append(f"{name} orientation {inst.getOrient()}")
            if abs(box[2] - core[2]) > 1e-6:
                east_faults.append(f"{name} not flush with the core's east edge")
        elif inst.getOrient() != "MY" or macro_pin_edge(inst, dbu) != "east":
            east_faults.append(f"{name} orientation {inst.getOrient()}")
        if box[0] < store_east:
            east_faults.append(f"{name} west of the frame store")
    report("east macro columns", not east_faults and len(east) == 9,
           "; ".join(east_faults) if east_faults else
           f"{len(east)} macros east of the frame store, the linker's and station maps' pins east, "
           "the window macros' pins west at the east edge")
    return macros


def check_keepouts(block, dbu, macros):
    zones = []
    for inst in macros:
        box = box_um(inst.getBBox(), dbu)
        zones.append((plain(inst.getName()), (box[0] - HALO_UM, box[1] - HALO_UM, box[2] + HALO_UM, box[3] + HALO_UM)))
    hard = [("blockage", box_um(b.getBBox(), dbu)) for b in block.getBlockages() if not b.isSoft()
            and b.getMaxDensity() == 0.0]
    intruders = []
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        box = box_um(inst.getBBox(), dbu)
        for name, zone in zones + hard:
            if overlaps(box, zone):
                intruders.append((plain(inst.getName()), name))
                break
    report("cells placed", unplaced == 0, f"{unplaced} unplaced cells")
    report("keep-outs", not intruders,
           f"{len(intruders)} cells inside a {HALO_UM} um macro halo or a hard blockage {intruders[:3]}")


def pin_edge(bterm, die, dbu):
    sides = set()
    top = None
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            rect = box_um(box, dbu)
            top = box.getTechLayer()
            if abs(rect[0] - die[0]) < 0.5:
                sides.add("west")
            elif abs(rect[2] - die[2]) < 0.5:
                sides.add("east")
            elif abs(rect[1] - die[1]) < 0.5:
                sides.add("south")
            elif abs(rect[3] - die[3]) < 0.5:
                sides.add("north")
            else:
                sides.add("inside")
    return sides, top


def pin_centre(bterm, dbu):
    boxes = [box_um(box, dbu) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    return ((boxes[0][0] + boxes[0][2]) / 2, (boxes[0][1] + boxes[0][3]) / 2)


def check_pins(block, dbu, tech):
    die = box_um(block.getDieArea(), dbu)
    top_level = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    expected = []
    wrong = []
    high = []
    unplaced = []
    link_y = {0: [], 1: [], 2: []}
    group_y = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if name.startswith(("s_axis_host_", "m_axis_cpl_")):
            side = "west"
        elif re.match(r"(m_axis_tx|s_axis_ev)[012]_", name):
            side = "east"
        elif name.startswith("test_"):
            side = "south"
        elif name in ("clk_core", "rst_core_n"):
            side = "north"
        else:
            side = "unknown"
        expected.append(name)
        if not bterm.getBPins():
            unplaced.append(name)
            continue
        sides, layer = pin_edge(bterm, die, dbu)
        if sides != {side}:
            wrong.append(f"{name} on {sorted(sides)} not {side}")
        if layer is None or layer.getRoutingLevel() > top_level:
            high.append(name)
        link = re.match(r"(?:m_axis_tx|s_axis_ev)([012])_", name)
        if link:
            link_y[int(link.group(1))].append(pin_centre(bterm, dbu)[1])
            group_y.setdefault((int(link.group(1)), name.startswith("m_axis_tx")), []).append(pin_centre(bterm, dbu)[1])
    report("pins placed", not unplaced, f"{len(expected) - len(unplaced)} of {len(expected)} signal pins placed")
    report("pin sides", not wrong,
           f"{len(wrong)} misplaced {wrong[:3]}" if wrong else "host west, links east, test south, clock and reset north")
    report("pin layers", not high, f"{len(high)} pins above {TOP_SIGNAL_LAYER} {high[:3]}")

    order = all(link_y[link] and link_y[link + 1] and min(link_y[link]) > max(link_y[link + 1]) for link in (0, 1))
    spans = ", ".join(f"link {link} {min(ys):.1f}-{max(ys):.1f} um" for link, ys in link_y.items() if ys)
    report("link order", order, f"north to south: {spans}")

    mixed = [link for link in (0, 1, 2) if not (group_y.get((link, True)) and group_y.get((link, False))
                                                and min(group_y[(link, True)]) > max(group_y[(link, False)]))]
    report("TX above events", not mixed,
           f"links {mixed} have event pins level with or above TX pins" if mixed else
           "in each link the TX pins lie north of the event pins")

    centre = (die[0] + die[2]) / 2
    far = []
    for name in ("clk_core", "rst_core_n"):
        bterm = block.findBTerm(name)
        if bterm is None or not bterm.getBPins():
            far.append(name)
            continue
        x = pin_centre(bterm, dbu)[0]
        if abs(x - centre) > 5.0:
            far.append(f"{name} at {x:.2f}")
    report("clock and reset centred", not far, f"{far}" if far else f"within 5 um of x = {centre:.2f} um")


# Link pins on the east edge from north to south, as (link, group, name, direction, layer, y)
def link_pins(block, dbu):
    pins = []
    for bterm in block.getBTerms():
        match = re.match(r"(m_axis_tx|s_axis_ev)([012])_", bterm.getName())
        if not match or not bterm.getBPins():
            continue
        box = bterm.getBPins()[0].getBoxes()[0]
        centre = (box.yMin() + box.yMax()) / 2 / dbu
        group = "tx" if match.group(1) == "m_axis_tx" else "event"
        pins.append((int(match.group(2)), group, plain(bterm.getName()), bterm.getIoType().lower(),
                     box.getTechLayer().getName(), round(centre, 4)))
    return sorted(pins, key=lambda pin: (-pin[5], pin[2]))


def read_pin_order(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("link,") or not line.strip():
                continue
            fields = line.strip().split(",")
            rows.append((int(fields[0]), fields[1], fields[2], fields[3], fields[4], float(fields[5])))
    return rows


def check_pin_order(block, dbu, path):
    if not Path(path).is_file():
        report("link pin order", False, f"{path} is missing")
        return
    committed = read_pin_order(path)
    placed = link_pins(block, dbu)
    differ = []
    for index, (first, second) in enumerate(zip(committed, placed)):
        if first[:5] != second[:5] or abs(first[5] - second[5]) > 0.0005:
            differ.append(f"row {index + 1}: {path} has {first[2]} {first[4]} y = {first[5]}, "
                          f"placed {second[2]} {second[4]} y = {second[5]}")
    if len(committed) != len(placed):
        differ.append(f"{len(committed)} rows against {len(placed)} placed link pins")
    report("link pin order", bool(placed) and not differ,
           f"{len(differ)} differences, first {differ[:2]}" if differ else
           f"{len(placed)} link pins as in {path}")


def check_reservation(block, dbu, tech):
    die = box_um(block.getDieArea(), dbu)
    m7 = tech.findLayer("M7")
    pitch = 3 * M7_PITCH_UM
    expected = set()
    x = M7_OFFSET_UM
    while x + 0.016 <= die[2] + 1e-9:
        expected.add(round(x * dbu))
        x += pitch
    found = {}
    stray = []
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() != m7:
            continue
        centre = (box.xMin() + box.xMax()) // 2
        full = box.yMin() <= block.getDieArea().yMin() and box.yMax() >= block.getDieArea().yMax()
        if centre in expected and full and box.xMax() - box.xMin() >= round(0.032 * dbu):
            found[centre] = True
        else:
            stray.append(box_um(box, dbu))
    missing = len(expected) - len(found)
    report("M7 reservation", missing == 0 and not stray,
           f"{len(found)} of {len(expected)} reserved tracks blocked over the die height "
           f"(pitch {pitch:.3f} um, offset {M7_OFFSET_UM} um), {len(stray)} other M7 blockages")

    straps = 0
    on_reserved = 0
    pads = 0
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    if box.getTechLayer() == m7:
                        straps += 1
                    continue
                via = box.getBlockVia() or box.getTechVia()
                origin_x, _ = box.getViaXY()
                for shape in via.getBoxes():
                    if shape.getTechLayer() != m7:
                        continue
                    pads += 1
                    left = (origin_x + shape.xMin()) / dbu
                    right = (origin_x + shape.xMax()) / dbu
                    for index in range(int((left - M7_OFFSET_UM) / pitch) - 1, int((right - M7_OFFSET_UM) / pitch) + 2):
                        track = M7_OFFSET_UM + index * pitch
                        # a pad must clear the reserved wire (0.032 um wide) by the M7 spacing of 0.032 um
                        if left < track + 0.048 - 1e-9 and right > track - 0.048 + 1e-9:
                            on_reserved += 1
                            break
    report("no M7 strap", straps == 0, f"{straps} supply wires on M7")
    report("supply vias off the reserved tracks", on_reserved == 0,
           f"{on_reserved} of {pads} M7 via pads on or beside a reserved track")


def check_threshold_mix(block):
    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName() == TAP_MASTER:
            continue
        cells += 1
        if master.getName().endswith("_SL"):
            slvt += 1
    share = 100.0 * slvt / cells if cells else 100.0
    report("SLVT share", share <= SLVT_LIMIT, f"{slvt} of {cells} cells ({share:.1f}%), limit {SLVT_LIMIT}%")


def check_settings(flow):
    config = Path(flow, "config.mk")
    place = Path(flow, "place.tcl")
    pdn = Path(flow, "pdn.tcl")
    for path in (config, place, pdn):
        if not path.is_file():
            report("flow settings", False, f"{path} missing")
            return
    vts = re.search(r"^export ASAP7_USE_VT\s*=\s*(.+)$", config.read_text(), re.M)
    report("threshold order", bool(vts) and vts.group(1).split()[0] == "RVT",
           f"ASAP7_USE_VT = {vts.group(1).strip() if vts else 'unset'} (RVT first)")
    layers = re.findall(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", place.read_text())
    report("signal layers", bool(layers) and all(top == TOP_SIGNAL_LAYER for _, top in layers),
           f"set_routing_layers -signal {', '.join(f'{a}-{b}' for a, b in layers) or 'missing'}")
    strap_layers = re.findall(r"add_pdn_stripe\b.*?-layer\s+(\S+)", pdn.read_text())
    report("supply layers", TOP_SIGNAL_LAYER not in strap_layers and "M9" in strap_layers,
           f"straps on {', '.join(strap_layers)}")


def main():
    if len(sys.argv) not in (4, 5):
        print("usage: check_floorplan.py FLOORPLAN.odb PLACED.odb FLOW_DIR [PIN_ORDER.csv]")
        sys.exit(2)
    floorplan, placed, flow = sys.argv[1:4]
    pin_order = sys.argv[4] if len(sys.argv) == 5 else str(Path(__file__).resolve().parent.parent / PIN_ORDER)

    print(f"check: floorplan database {floorplan}")
    check_floorplan_database(floorplan)

    print(f"check: placed database {placed}")
    db, block, dbu = load(placed)
    tech = db.getTech()
    macros = check_macros(block, dbu)
    check_keepouts(block, dbu, macros)
    check_pins(block, dbu, tech)
    check_pin_order(block, dbu, pin_order)
    check_reservation(block, dbu, tech)
    check_threshold_mix(block)

    print(f"check: flow settings in {flow}")
    check_settings(flow)

    if failures:
        print(f"check: FAILED {len(failures)}: {', '.join(failures)}")
        sys.exit(1)
    print("check: all floorplan targets met")


if __name__ == "__main__":
    main()
