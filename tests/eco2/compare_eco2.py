#!/usr/bin/env python3
"""ECO 2's target: only the grid vias over the memories' supply pins change, and only on M4."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SUPPLY_USES = ("POWER", "GROUND")


def sections(text):
    """The DEF cut into the VIAS and SPECIALNETS sections and the rest."""
    found = {}
    rest = text
    for name in ("VIAS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", rest, re.S | re.M)
        if not match:
            raise SystemExit(f"FAIL no {name} section")
        found[name] = match.group(1)
        rest = rest[:match.start()] + f"{name} (compared apart)\n" + rest[match.end():]
    found["rest"] = rest
    return found


def via_shapes(definition):
    """Rectangles by layer of one via definition, from its rule parameters or its RECTs."""
    words = definition.split()
    shapes = []
    if "VIARULE" in words:
        def numbers(key, count):
            at = words.index(key)
            return [int(value) for value in words[at + 1:at + 1 + count]]
        cut_x, cut_y = numbers("CUTSIZE", 2)
        space_x, space_y = numbers("CUTSPACING", 2)
        bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE", 4)
        rows, columns = numbers("ROWCOL", 2) if "ROWCOL" in words else (1, 1)
        bottom, cut, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        for row in range(rows):
            for column in range(columns):
                x = -width // 2 + column * (cut_x + space_x)
                y = -height // 2 + row * (cut_y + space_y)
                shapes.append((cut, x, y, x + cut_x, y + cut_y))
        shapes.append((bottom, -width // 2 - bottom_x, -height // 2 - bottom_y, width // 2 + bottom_x, height // 2 + bottom_y))
        shapes.append((top, -width // 2 - top_x, -height // 2 - top_y, width // 2 + top_x, height // 2 + top_y))
    else:
        for layer, x1, y1, x2, y2 in re.findall(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", definition):
            shapes.append((layer, int(x1), int(y1), int(x2), int(y2)))
    if not shapes:
        raise SystemExit(f"FAIL via definition not read: {definition[:80]}")
    return sorted(shapes)


def vias(section):
    found = {}
    for definition in re.split(r"\n(?=    - )", section.strip("\n")):
        name = definition.split()[1]
        found[name] = (" ".join(definition.split()), via_shapes(definition))
    return found


def special_segments(section):
    """Every wire and via of the special nets, as (net, segment) pairs."""
    segments = Counter()
    for block in re.split(r"\n(?=    - )", section.strip("\n")):
        net = block.split()[1]
        parts = re.split(r"\+ ROUTED|\bNEW\b", " ".join(block.split()))
        segments[(net, "header", parts[0].strip())] += 1
        for part in parts[1:]:
            segments[(net, "segment", part.strip().rstrip(";").strip())] += 1
    return segments


VIA_SEGMENT = re.compile(r"^(\S+) 0 \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \) (\S+)$")


def memory_pins(def_text, lef_files, masters):
    """Memory supply pins on M4 in the die's frame, by pin name."""
    macros = {}
    for lef in lef_files:
        text = Path(lef).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            if name not in masters:
                continue
            width, height = map(float, re.search(r"SIZE (\S+) BY (\S+) ;", body).groups())
            pins = {}
            for pin, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
                use = re.search(r"USE (\S+) ;", pin_body)
                if not use or use.group(1) not in SUPPLY_USES:
                    continue
                rects = []
                for port in re.findall(r"PORT\n(.*?)END", pin_body, re.S):
                    layer = None
                    for line in port.splitlines():
                        words = line.split()
                        if words[:1] == ["LAYER"]:
                            layer = words[1]
                        elif words[:1] == ["RECT"] and layer == "M4":
                            rects.append(tuple(round(float(value) * 1000) for value in words[1:5]))
                pins[pin] = rects
            macros[name] = (round(width * 1000), round(height * 1000), pins)
    missing = sorted(set(masters) - set(macros))
    if missing:
        raise SystemExit(f"FAIL no LEF for the memories {', '.join(missing)}")

    placed = []
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", def_text, re.S | re.M).group(1)
    for name, master, x, y, orient in re.findall(
            r"^    - (\S+) (\S+)\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        if master not in macros:
            continue
        width, height, pins = macros[master]
        x, y = int(x), int(y)
        for pin, rects in pins.items():
            for x1, y1, x2, y2 in rects:
                if orient == "N":
                    box = (x + x1, y + y1, x + x2, y + y2)
                elif orient == "FN":
                    box = (x + width - x2, y + y1, x + width - x1, y + y2)
                elif orient == "S":
                    box = (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
                elif orient == "FS":
                    box = (x + x1, y + height - y2, x + x2, y + height - y1)
                else:
                    raise SystemExit(f"FAIL memory {name} has the orientation {orient}")
                placed.append((pin, box))
    if not placed:
        raise SystemExit("FAIL no memory supply pin found in the DEF")
    return placed


def m4_box(shapes, x, y):
    boxes = [(x + x1, y + y1, x + x2, y + y2) for layer, x1, y1, x2, y2 in shapes if layer == "M4"]
    if len(boxes) != 1:
        raise SystemExit(f"FAIL a via has {len(boxes)} M4 shapes")
    return boxes[0]


def inside(inner, outer):
    return inner[0] >= outer[0] and inner[1] >= outer[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--memories", nargs="+", required=True)
    parser.add_argument("--label", required=True)
    arguments = parser.parse_args()

    released_text = Path(arguments.released).read_text()
    eco_text = Path(arguments.eco).read_text()
    released = sections(released_text)
    eco = sections(eco_text)
    failures = []

    # Outside the vias and special nets, the two DEFs must be equal line for line.
    if released["rest"] != eco["rest"]:
        lines = [(a, b) for a, b in zip(released["rest"].splitlines(), eco["rest"].splitlines()) if a != b]
        failures.append(f"the DEFs differ outside VIAS and SPECIALNETS, first at: {lines[:1] or 'their length'}")

    released_vias = vias(released["VIAS"])
    eco_vias = vias(eco["VIAS"])
    if set(released_vias) != set(eco_vias):
        failures.append(f"the via definitions differ in name: {sorted(set(released_vias) ^ set(eco_vias))}")
    redrawn = sorted(name for name in set(released_vias) & set(eco_vias) if released_vias[name][0] != eco_vias[name][0])

    # Every wire and via of the special nets keeps its text, so each via
    # keeps its place and its name.
    if released["SPECIALNETS"] != eco["SPECIALNETS"]:
        failures.append("the special nets' wiring differs")

    pins = memory_pins(released_text, arguments.lef, set(arguments.memories))

    # Released grid vias whose M4 part lies wholly on a memory supply pin,
    # and every use of a redrawn via
    expected = 0
    changed = Counter()
    sizes = Counter()
    for (net, kind, text), count in special_segments(released["SPECIALNETS"]).items():
        match = VIA_SEGMENT.match(text) if kind == "segment" else None
        if not match or match.group(5) not in released_vias:
            continue
        name = match.group(5)
        x, y = int(match.group(3)), int(match.group(4))
        shapes = released_vias[name][1]
        on_pin = False
        if {layer for layer, *_ in shapes} == {"M4", "V4", "M5"}:
            box = m4_box(shapes, x, y)
            on_pin = any(pin == net and inside(box, pin_box) for pin, pin_box in pins)
            expected += count * on_pin
        if name not in redrawn:
            continue
        if not on_pin:
            failures.append(f"{net}: {text} is redrawn but is not a grid via on a memory supply pin")
            continue
        new_shapes = eco_vias[name][1]
        if [shape for shape in new_shapes if shape[0] != "M4"] != [shape for shape in shapes if shape[0] != "M4"]:
            failures.append(f"via {name} changes more than M4")
            redrawn.remove(name)
            continue
        box = m4_box(new_shapes, x, y)
        height = box[3] - box[1]
        if height % 24 == 0 and 48 <= height <= 480 and (height // 24) % 2 == 0:
            failures.append(f"{net}: the new M4 part at {x} {y} is {height} nm tall, an even multiple of 24 nm")
        if not any(pin == net and inside(box, pin_box) for pin, pin_box in pins):
            failures.append(f"{net}: the new M4 part at {x} {y} leaves the memory pin")
        changed[net] += count
        sizes[(box[2] - box[0], height)] += count

    total_expected = expected
    total_changed = sum(changed.values())
    if total_changed != total_expected:
        failures.append(f"{total_changed} vias changed, but the released layout has {total_expected} grid vias on memory supply pins")
    if total_expected == 0:
        failures.append("the released layout has no grid via on a memory supply pin")

    size_text = ", ".join(f"{count} of {width / 1000:.3f} x {height / 1000:.3f} um" for (width, height), count in sorted(sizes.items()))
    print(f"{arguments.label}: {total_changed} of {total_expected} grid vias on memory supply pins changed "
          f"({', '.join(f'{net} {count}' for net, count in sorted(changed.items()))}); new M4 parts: {size_text or 'none'}; "
          f"redrawn vias: {', '.join(redrawn) or 'none'}; {len(pins)} memory supply pin shapes")
    for failure in failures:
        print(f"FAIL {arguments.label}: {failure}")
    print(f"{'PASS' if not failures else 'FAIL'} {arguments.label}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
