#!/usr/bin/env python3
# bmu layout check

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402
from check_floorplan import box_um, load, plain, report  # noqa: E402

RESERVED_LAYER = "M7"
RESERVE_EVERY = 3
SLVT_LIMIT = 32.0
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
LEFT_OUT = ("FILLER", "DECAP", "TAPCELL")
SHOWN = 5
WIRE_OPERAND = 11
WIRE_RECT = 14


def threshold_share(block):
    counts = Counter()
    left_out = Counter()
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        name = master.getName()
        prefix = next((prefix for prefix in LEFT_OUT if name.startswith(prefix)), None)
        if prefix:
            left_out[prefix] += 1
            continue
        match = THRESHOLD.search(name)
        if not match:
            unknown.append(name)
            continue
        counts[match.group(1)] += 1

    report("threshold of every cell", not unknown,
           f"{len(unknown)} cells with no R, L or SL master {sorted(set(unknown))[:SHOWN]}")
    cells = sum(counts.values())
    share = 100.0 * counts["SL"] / cells if cells else 100.0
    report("SLVT share", cells > 0 and share <= SLVT_LIMIT,
           f"{counts['SL']} of {cells} standard cells ({share:.1f}%), limit {SLVT_LIMIT}%, "
           f"R {counts['R']}, L {counts['L']}, left out {left_out['FILLER']} FILLER, {left_out['DECAP']} DECAP "
           f"and {left_out['TAPCELL']} TAPCELL")


def same_frame(planned, final, dbu):
    moved = []
    for name, first, second in (("core", planned.getCoreArea(), final.getCoreArea()),
                                ("die", planned.getDieArea(), final.getDieArea())):
        if box_um(first, dbu) != box_um(second, dbu):
            moved.append(f"{name} {box_um(first, dbu)} became {box_um(second, dbu)}")
    core = box_um(final.getCoreArea(), dbu)
    report("core and die as floorplanned", not moved,
           "; ".join(moved) if moved else f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")


# Reserved M7 tracks, from the database's own track grid
class Reservation:
    def __init__(self, block, layer):
        dbu = block.getDbUnitsPerMicron()
        die = block.getDieArea()
        self.origin = None
        grid = block.findTrackGrid(layer)
        if grid is None or grid.getNumGridPatternsX() == 0:
            report("M7 track grid", False, "the database has no vertical M7 track grid")
            return
        patterns = [tuple(grid.getGridPatternX(index)) for index in range(grid.getNumGridPatternsX())]
        origin, count, step = patterns[0]
        offset = die.xMin() + round(floorplan.M7_OFFSET_UM * dbu)
        pitch = round(floorplan.M7_PITCH_UM * dbu)
        if len(patterns) != 1 or origin != offset or step != pitch:
            report("M7 track grid", False,
                   f"patterns (origin, count, step) {patterns}, expected one at {offset} step {pitch} dbu")
            return

        # Reserved tracks, as the floorplan lays them
        half = layer.getWidth() // 2
        self.origin = origin
        self.pitch = RESERVE_EVERY * step
        self.count = len([k for k in range(0, count, RESERVE_EVERY) if origin + k * step + half <= die.xMax()])

        # A shape closer than one spacing to the reserved wire takes the track
        self.reach = half + layer.getSpacing()
        report("M7 track grid", self.count > 0 and layer.getSpacing() > 0,
               f"{count} tracks from x = {origin / dbu:.3f} um at {step / dbu:.3f} um, {self.count} reserved, "
               f"keep-out {self.reach / dbu:.3f} um each side of a reserved track")

    def track_hit(self, rect):
        low, high = rect[0], rect[2]
        first = max(0, (low - self.reach - self.origin) // self.pitch)
        last = min(self.count - 1, (high + self.reach - self.origin) // self.pitch + 1)
        for index in range(first, last + 1):
            track = self.origin + index * self.pitch
            if low < track + self.reach and high > track - self.reach:
                return track
        return None


def via_rects(via, x, y):
    for box in via.getBoxes():
        yield box.getTechLayer(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())


def segment_rect(start, end, width, start_ext, end_ext):
    half = width // 2
    (x1, y1), (x2, y2) = start, end
    if x1 > x2 or y1 > y2:
        (x1, y1, start_ext), (x2, y2, end_ext) = (x2, y2, end_ext), (x1, y1, start_ext)
    if y1 == y2:
        return (x1 - start_ext, y1 - half, x2 + end_ext, y2 + half)
    if x1 == x2:
        return (x1 - half, y1 - start_ext, x2 + half, y2 + end_ext)
    raise ValueError(f"diagonal segment {start} {end}")


# Rectangles of a dbWire, opcode by opcode
class WireDecoder:
    def __init__(self):
        self.unknown = Counter()
        self.compared = 0
        self.disagreed = []
        self.shape = odb.dbShape()

    def width(self, layer, rule):
        if rule is None:
            return layer.getWidth()
        if rule.getLayer() == layer:
            return rule.getWidth()
        other = rule.getNonDefaultRule().getLayerRule(layer)
        return other.getWidth() if other else layer.getWidth()

    def compare(self, wire, junction, rect):
        # Hold each segment and via to odb's own shape at the same opcode
        wire.getShape(junction, self.shape)
        own = (self.shape.xMin(), self.shape.yMin(), self.shape.xMax(), self.shape.yMax())
        self.compared += 1
        if own != rect:
            self.disagreed.append((plain(wire.getNet().getName()), junction, rect, own))

    def patch(self, wire, junction, point):
        # The Python decoder cannot return a RECT's offsets, so they are read from the opcode and its three operands
        codes = [wire.getOpcode(junction + index) & 0x1F for index in range(4)]
        if codes != [WIRE_RECT, WIRE_OPERAND, WIRE_OPERAND, WIRE_OPERAND]:
            raise ValueError(f"RECT at {junction} of {wire.getNet().getName()} has opcodes {codes}")
        x1, y1, x2, y2 = (wire.getData(junction + index) for index in range(4))
        return (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)

    def shapes(self, wire):
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = None
        rule = None
        point = None
        point_ext = None
        in_path = False
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                return
            junction = decoder.getJunctionId()
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer()
                rule = None
                point = None
                in_path = False
            elif opcode == odb.dbWireDecoder.JUNCTION:
                layer = decoder.getLayer()
                rule = None
                point = tuple(wire.getCoord(decoder.getJunctionValue()))
                point_ext = None
                in_path = False
            elif opcode == odb.dbWireDecoder.RULE:
                rule = decoder.getRule()
            elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                if opcode == odb.dbWireDecoder.POINT:
                    here = tuple(decoder.getPoint())
                    ext = None
                else:
                    x, y, ext = decoder.getPoint_ext()
                    here = (x, y)
                if point is not None and here != point:
                    width = self.width(layer, rule)
                    start_ext = width // 2 if point_ext is None else point_ext
                    end_ext = width // 2 if ext is None else ext
                    rect = segment_rect(point, here, width, start_ext, end_ext)
                    if in_path:
                        self.compare(wire, junction, rect)
                    yield "wire", layer, rect
                point = here
                point_ext = ext
                in_path = True
            elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                if point is None:
                    raise ValueError(f"via at {junction} has no point")
                via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
                rects = list(via_rects(via, *point))
                self.compare(wire, junction, union(rect for _, rect in rects))
                for via_layer, rect in rects:
                    yield "via", via_layer, rect
                layer = decoder.getLayer()
                point_ext = None
            elif opcode == odb.dbWireDecoder.RECT:
                if point is None:
                    raise ValueError(f"RECT at {junction} has no point")
                yield "patch", layer, self.patch(wire, junction, point)
            elif opcode in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
                continue
            else:
                self.unknown[opcode] += 1


def union(rects):
    rects = list(rects)
    if not rects:
        return None
    return (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))


def kinds(counts):
    return ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())) or "none"


def routed_shapes(block, layer, routed, found):
    decoder = WireDecoder()
    wires = 0
    unrouted = []
    unreadable = []
    all_shapes = Counter()
    layer_shapes = Counter()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            if routed and not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND") \
                    and len(net.getITerms()) + len(net.getBTerms()) >= 2:
                unrouted.append(plain(net.getName()))
            continue
        wires += 1
        try:
            for kind, shape_layer, rect in decoder.shapes(wire):
                all_shapes[kind] += 1
                if shape_layer == layer:
                    layer_shapes[kind] += 1
                    found.append((kind, plain(net.getName()), rect))
        except ValueError as error:
            unreadable.append(f"{plain(net.getName())}: {error}")

    report("wire decoding", not decoder.disagreed and not decoder.unknown and not unreadable,
           f"{wires} nets carry wires, {sum(all_shapes.values())} shapes ({kinds(all_shapes)}), "
           f"{sum(layer_shapes.values())} of them on {RESERVED_LAYER} ({kinds(layer_shapes)}), "
           f"{len(decoder.disagreed)} of {decoder.compared} segments and vias differ from odb's own shapes "
           f"{decoder.disagreed[:2]}, unknown opcodes {dict(decoder.unknown)}, "
           f"{len(unreadable)} wires not decoded {unreadable[:2]}")
    if routed:
        report("routed", wires > 0 and not unrouted,
               f"{wires} nets carry wires, {len(unrouted)} connected signal nets have none {unrouted[:SHOWN]}")


def special_shapes(block, layer, found):
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    x, y = box.getViaXY()
                    for via_layer, rect in via_rects(via, x, y):
                        if via_layer == layer:
                            found.append(("special via", plain(net.getName()), rect))
                elif box.getTechLayer() == layer:
                    found.append(("special wire", plain(net.getName()), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))


def master_rects(master, layer):
    rects = []
    boxes = [("obstruction", box) for box in master.getObstructions()]
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            boxes += [("cell pin", box) for box in mpin.getGeometry()]
    for kind, box in boxes:
        if box.isVia():
            x, y = box.getViaXY()
            rects += [(kind, rect) for via_layer, rect in via_rects(box.getTechVia(), x, y) if via_layer == layer]
        elif box.getTechLayer() == layer:
            rects.append((kind, (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return rects


def placed_rect(transform, rect):
    corners = [odb.Point(rect[0], rect[1]), odb.Point(rect[2], rect[3])]
    for corner in corners:
        transform.apply(corner)
    xs = [corner.getX() for corner in corners]
    ys = [corner.getY() for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def instance_shapes(block, layer, found):
    by_master = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in by_master:
            by_master[master.getName()] = master_rects(master, layer)
        if not by_master[master.getName()]:
            continue
        transform = inst.getTransform()
        for kind, rect in by_master[master.getName()]:
            found.append((kind, plain(inst.getName()), placed_rect(transform, rect)))


def port_shapes(block, layer, found):
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() == layer:
                    found.append(("port", plain(bterm.getName()), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))


def fill_shapes(block, layer, found):
    for fill in block.getFills():
        if fill.getTechLayer() == layer:
            rect = fill.getRect()
            found.append(("fill", "metal fill", (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())))


def check_reserved_tracks(block, tech, routed):
    dbu = block.getDbUnitsPerMicron()
    layer = tech.findLayer(RESERVED_LAYER)
    reservation = Reservation(block, layer)
    if reservation.origin is None:
        return

    # Gather every shape on the layer
    found = []
    routed_shapes(block, layer, routed, found)
    special_shapes(block, layer, found)
    instance_shapes(block, layer, found)
    port_shapes(block, layer, found)
    fill_shapes(block, layer, found)

    hits = []
    for kind, owner, rect in found:
        track = reservation.track_hit(rect)
        if track is not None:
            hits.append((kind, owner, rect, track))
    sources = Counter(kind for kind, _, _, _ in hits)
    report("M7 reserved tracks free", not hits,
           f"{len(hits)} of {len(found)} {RESERVED_LAYER} shapes on or beside a reserved track"
           + (f" ({kinds(sources)})" if hits else ""))
    for kind, owner, rect, track in hits[:SHOWN]:
        area = ", ".join(f"{value / dbu:.3f}" for value in rect)
        print(f"check:   {kind} of {owner} at ({area}) um, reserved track x = {track / dbu:.3f} um", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Hold a final database to the floorplan targets")
    parser.add_argument("floorplan", help="floorplan database (2_1_floorplan.odb)")
    parser.add_argument("final", help="routed database (6_final.odb)")
    parser.add_argument("--placed", action="store_true", help="the database is placed, not yet routed")
    arguments = parser.parse_args()

    print(f"check: floorplan database {arguments.floorplan}", flush=True)
    floorplan.check_floorplan_database(arguments.floorplan)
    planned_db, planned, _ = load(arguments.floorplan)

    stage = "placed" if arguments.placed else "routed"
    print(f"check: {stage} database {arguments.final}", flush=True)
    db, block, dbu = load(arguments.final)
    tech = db.getTech()
    if tech.findLayer(RESERVED_LAYER) is None:
        report("layers", False, f"the technology has no layer {RESERVED_LAYER}")
        sys.exit(1)
    same_frame(planned, block, dbu)
    floorplan.check_pins(block, dbu, tech)
    threshold_share(block)
    floorplan.check_reservation(block, dbu, tech)
    check_reserved_tracks(block, tech, not arguments.placed)

    if floorplan.failures:
        print(f"check: FAILED {len(floorplan.failures)}: {', '.join(floorplan.failures)}")
        sys.exit(1)
    print(f"check: the {stage} database meets the floorplan targets")


if __name__ == "__main__":
    main()
