#!/usr/bin/env python3
# bmu abstract LEF

import sys

import odb

FULL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6")
TOP_FULL_LAYER = "M8"
RESERVED_LAYER = "M7"
SUPPLY_LAYER = "M9"


def fail(message):
    print(f"abstract: FAIL {message}", flush=True)
    sys.exit(1)


def um(value, dbu):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


def rect(box, dbu):
    return " ".join(um(value, dbu) for value in box)


def pin_boxes(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            yield box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# Free bands around the reserved tracks, as (low, high) in x
# Each band is the blockage widened by the layer's spacing on both sides, so a wire of the SoC on the reserved
# track keeps its spacing to the obstructions beside it.
def reserved_bands(block, layer):
    spacing = layer.getSpacing()
    bands = []
    die = block.getDieArea()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() != layer:
            continue
        if box.yMin() > die.yMin() or box.yMax() < die.yMax():
            fail(f"{RESERVED_LAYER} blockage at x = {box.xMin()} dbu does not span the die")
        bands.append((max(die.xMin(), box.xMin() - spacing), min(die.xMax(), box.xMax() + spacing)))
    return sorted(bands)


def main():
    if len(sys.argv) != 3:
        print("usage: abstract_lef.py FINAL.odb OUT.lef")
        sys.exit(2)
    source, target = sys.argv[1:]

    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    chip = db.getChip()
    if chip is None:
        fail(f"{source} holds no design")
    block = chip.getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    if die.xMin() != 0 or die.yMin() != 0:
        fail("the die does not start at the origin")
    width, height = die.xMax(), die.yMax()

    # Collect the pins
    pins = []
    for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
        use = bterm.getSigType()
        shapes = list(pin_boxes(bterm))
        if use in ("POWER", "GROUND"):
            shapes = [shape for shape in shapes if shape[0] == SUPPLY_LAYER]
        if not shapes:
            fail(f"pin {bterm.getName()} has no shape" + (f" on {SUPPLY_LAYER}" if use in ("POWER", "GROUND") else ""))
        pins.append((bterm.getName(), bterm.getIoType(), use, shapes))

    # Obstruct the layers under the reservation in full
    obstructions = [(name, (0, 0, width, height)) for name in FULL_LAYERS ]

    # Obstruct the reserved layer between its free bands
    layer = tech.findLayer(RESERVED_LAYER)
    bands = reserved_bands(block, layer)
    if not bands:
        fail(f"{source} has no {RESERVED_LAYER} reservation")
    edge = 0
    for low, high in bands:
        if low > edge:
            obstructions.append((RESERVED_LAYER, (edge, 0, low, height)))
        edge = max(edge, high)
    if edge < width:
        obstructions.append((RESERVED_LAYER, (edge, 0, width, height)))
    obstructions.append((TOP_FULL_LAYER, (0, 0, width, height)))

    # Write the macro
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS",
             f"  DATABASE MICRONS {dbu} ;", "END UNITS", "",
             f"MACRO {block.getName()}", "  CLASS BLOCK ;", f"  FOREIGN {block.getName()} 0 0 ;", "  ORIGIN 0 0 ;",
             f"  SIZE {um(width, dbu)} BY {um(height, dbu)} ;"]
    for name, direction, use, shapes in pins:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;"]
        lines.append("    PORT")
        current = None
        for layer_name, box in sorted(shapes):
            if layer_name != current:
                lines.append(f"      LAYER {layer_name} ;")
                current = layer_name
            lines.append(f"        RECT {rect(box, dbu)} ;")
        lines += ["    END", f"  END {name}"]
    lines.append("  OBS")
    current = None
    for layer_name, box in obstructions:
        if layer_name != current:
            lines.append(f"    LAYER {layer_name} ;")
            current = layer_name
        lines.append(f"      RECT {rect(box, dbu)} ;")
    lines += ["  END", f"END {block.getName()}", "", "END LIBRARY", ""]
    with open(target, "w") as handle:
        handle.write("\n".join(lines))

    signals = sum(1 for pin in pins if pin[2] not in ("POWER", "GROUND"))
    supplies = sum(len(pin[3]) for pin in pins if pin[2] in ("POWER", "GROUND"))
    strips = sum(1 for name, _ in obstructions if name == RESERVED_LAYER)
    print(f"abstract: {block.getName()} {um(width, dbu)} x {um(height, dbu)} um, {signals} signal pins, "
          f"{supplies} supply shapes on {SUPPLY_LAYER}, {len(bands)} reserved {RESERVED_LAYER} tracks left free "
          f"between {strips} obstructions", flush=True)


if __name__ == "__main__":
    main()
