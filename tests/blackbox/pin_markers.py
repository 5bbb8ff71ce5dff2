"""Checks that a rule's markers in a merged GDS lie only on black-box memories' supply pins.

At the top, the memories sit inside the partitions' GDS with no layout, and
sign-off draws their LEF pins only where the DEF places them, so the grid
vias that land on those pins show bare M4 enclosures there. This check
passes only if every marker of the rule lies on a memory's supply pin as the
LEF draws it; any marker elsewhere, a missing file or no memory found fails.

    python3 pin_markers.py --gds TOP.gds --violations violations.txt
        --rule M4.W.3 --layer M4 --lef fakeram.lef ... [--cells 'fake.*']
"""

import argparse
import re
import sys

import klayout.db as db


def supply_rects(text, layer_name):
    """Supply pin RECTs on one layer, per macro, in um."""
    rects = {}
    macro = None
    pin = None
    supply = False
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            rects.setdefault(macro, [])
        elif macro is None:
            continue
        elif words[0] == "PIN":
            pin, supply, layer = words[1], False, None
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] == "USE":
            supply = words[1] in ("POWER", "GROUND")
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and supply and layer == layer_name and words[0] == "RECT":
            rects[macro].append(db.DBox(*(float(value) for value in words[1:5])))
        elif pin and supply and layer == layer_name and words[0] == "POLYGON":
            sys.exit(f"FAIL pin_markers: {macro} pin {pin} has a POLYGON, which this check does not read")
    return rects


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--violations", required=True)
    parser.add_argument("--rule", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", default="fake.*")
    args = parser.parse_args()

    for name in [args.gds, args.violations] + args.lef:
        try:
            open(name).close()
        except OSError as error:
            sys.exit(f"FAIL pin_markers: {error}")

    pins = {}
    for name in args.lef:
        with open(name) as lef:
            pins.update(supply_rects(lef.read(), args.layer))

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    pattern = re.compile(args.cells)

    # Every memory placed anywhere below the top, with its supply pins in
    # the top's coordinates
    placed = []

    memory_cells = {cell.cell_index() for cell in layout.each_cell() if pattern.fullmatch(cell.name)}
    holders = {cell.cell_index() for cell in layout.each_cell() if memory_cells & set(cell.called_cells())}

    def walk(cell, transform):
        for instance in cell.each_inst():
            if instance.cell_index not in memory_cells and instance.cell_index not in holders:
                continue
            if instance.size() != 1:
                sys.exit("FAIL pin_markers: arrayed instances are not read")
            child = transform * instance.dcplx_trans
            child_cell = layout.cell(instance.cell_index)
            if instance.cell_index in memory_cells:
                if not pins.get(child_cell.name):
                    sys.exit(f"FAIL pin_markers: no {args.layer} supply pins for {child_cell.name} in the LEF files")
                placed.extend(child * box for box in pins[child_cell.name])
            else:
                walk(child_cell, child)

    walk(top, db.DCplxTrans())
    memories = len(placed)
    if memories == 0:
        sys.exit(f"FAIL pin_markers: no cell matching {args.cells} is placed in {args.gds}")

    markers = []
    with open(args.violations) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if not words or words[0] != args.rule:
                continue
            if len(words) != 5:
                sys.exit(f"FAIL pin_markers: line {number} of {args.violations} is not read: {line.strip()}")
            markers.append(db.DBox(*(float(value) for value in words[1:5])))

    # A marker is an edge; it counts as on a pin when it lies inside one,
    # within 1 nm of rounding.
    grown = [pin.enlarged(0.001, 0.001) for pin in placed]
    outside = [marker for marker in markers
               if not any(pin.contains(marker.p1) and pin.contains(marker.p2) for pin in grown)]

    print(f"pin_markers: {len(markers)} {args.rule} markers, {memories} supply pin shapes of memories, "
          f"{len(outside)} markers off their supply pins")
    for marker in outside[:10]:
        near = min(placed, key=lambda pin: pin.center().distance(marker.center()))
        print(f"  off a pin: {marker}, nearest supply pin {near}")
    if outside:
        print(f"FAIL pin_markers: {len(outside)} {args.rule} markers lie off the memories' supply pins")
        sys.exit(1)
    print(f"PASS pin_markers: every {args.rule} marker lies on a memory's supply pin")


if __name__ == "__main__":
    main()
