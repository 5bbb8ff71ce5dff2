#!/usr/bin/env python3
"""Pin coordinates of a revision of the top against the base revision."""

import argparse
import re
import sys


class ReadError(Exception):
    pass


# DEF orientation of a pin's shapes about its placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

SUPPLY_USES = ("POWER", "GROUND")


def tokenize(text):
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|[();]|[^\s();]+', text)


def integer(token, where):
    if not re.fullmatch(r"-?\d+", token):
        raise ReadError(f"{where}: '{token}' is not a whole number")
    return int(token)


def normalize(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# Routed DEF

def read_def(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")

    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not design or design.group(1) != top:
        raise ReadError(f"{path}: no DESIGN {top}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ReadError(f"{path}: no UNITS DISTANCE MICRONS")
    die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    if not die:
        raise ReadError(f"{path}: no DIEAREA")
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))
    xs = sorted({int(x) for x, _ in points})
    ys = sorted({int(y) for _, y in points})
    if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
        raise ReadError(f"{path}: DIEAREA is not a rectangle")
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS\b", text, re.M | re.S)
    if not section:
        raise ReadError(f"{path}: no PINS section")

    pins = {}
    statements = " ".join(tokenize(section.group(2))).split(";")
    statements = [statement.split() for statement in statements if statement.strip()]
    for words in statements:
        name, pin = read_def_pin(words, path)
        if name in pins:
            raise ReadError(f"{path}: pin {name} is given twice")
        pins[name] = pin
    if len(pins) != int(section.group(1)):
        raise ReadError(f"{path}: PINS {section.group(1)} announced, {len(pins)} read")

    return {
        "units": int(units.group(1)),
        "box": (xs[0], ys[0], xs[1], ys[1]),
        "pins": {name: pin for name, pin in pins.items() if pin["use"] not in SUPPLY_USES},
    }


def read_def_pin(words, path):
    if len(words) < 2 or words[0] != "-":
        raise ReadError(f"{path}: pin statement '{' '.join(words[:6])}' not read")
    name = words[1]
    where = f"{path}: pin {name}"
    use = "SIGNAL"
    ports = []
    port = None
    position = 2

    def take(count):
        nonlocal position
        if position + count > len(words):
            raise ReadError(f"{where}: statement ends early")
        taken = words[position:position + count]
        position += count
        return taken

    def point():
        opening, x, y, closing = take(4)
        if opening != "(" or closing != ")":
            raise ReadError(f"{where}: point expected")
        return integer(x, where), integer(y, where)

    while position < len(words):
        plus, key = take(2)
        if plus != "+":
            raise ReadError(f"{where}: '{plus}' not read")
        if key in ("NET", "DIRECTION"):
            take(1)
        elif key == "SPECIAL":
            pass
        elif key == "USE":
            use = take(1)[0]
        elif key == "PORT":
            port = {"shapes": [], "place": None}
            ports.append(port)
        elif key == "LAYER":
            layer = take(1)[0]
            while position < len(words) and words[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                take(2)
            corner = point()
            other = point()
            if port is None:
                port = {"shapes": [], "place": None}
                ports.append(port)
            port["shapes"].append((layer, corner, other))
        elif key in ("FIXED", "PLACED", "COVER"):
            place = point()
            orientation = take(1)[0]
            if orientation not in ORIENTATIONS:
                raise ReadError(f"{where}: orientation {orientation} not read")
            if port is None:
                port = {"shapes": [], "place": None}
                ports.append(port)
            port["place"] = (place, orientation)
        else:
            raise ReadError(f"{where}: '+ {key}' is not read by this script")

    shapes = []
    for port in ports:
        if port["shapes"] and port["place"] is None:
            raise ReadError(f"{where}: shapes without a placement")
        for layer, (x1, y1), (x2, y2) in port["shapes"]:
            (px, py), orientation = port["place"]
            turn = ORIENTATIONS[orientation]
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            shapes.append((layer,) + normalize(px + ax, py + ay, px + bx, py + by))
    return name, {"use": use, "shapes": sorted(shapes)}


# LEF abstract

def read_lef(path, top, units):
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    words = tokenize(text)
    starts = [index for index in range(len(words) - 1) if words[index] == "MACRO" and words[index + 1] == top]
    if len(starts) != 1:
        raise ReadError(f"{path}: {len(starts)} MACRO {top} found, one expected")
    position = starts[0] + 2
    where = f"{path}: MACRO {top}"

    def dbu(token):
        try:
            value = float(token) * units
        except ValueError:
            raise ReadError(f"{where}: '{token}' is not a number")
        if abs(value - round(value)) > 1e-6:
            raise ReadError(f"{where}: {token} um is off the DEF's grid of 1/{units} um")
        return round(value)

    def statement():
        nonlocal position
        try:
            end = words.index(";", position)
        except ValueError:
            raise ReadError(f"{where}: statement '{words[position]}' has no end")
        found = words[position:end]
        position = end + 1
        return found

    origin = (0, 0)
    has_origin = False
    size = None
    pins = {}
    while True:
        if position >= len(words):
            raise ReadError(f"{where}: no END {top}")
        key = words[position]
        if key == "END":
            if words[position + 1] != top:
                raise ReadError(f"{where}: END {words[position + 1]} inside the macro")
            break
        if key == "ORIGIN":
            found = statement()
            if len(found) != 3:
                raise ReadError(f"{where}: ORIGIN not read")
            origin = (dbu(found[1]), dbu(found[2]))
            has_origin = True
        elif key == "SIZE":
            found = statement()
            if len(found) != 4 or found[2] != "BY":
                raise ReadError(f"{where}: SIZE not read")
            size = (dbu(found[1]), dbu(found[3]))
        elif key in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE", "FIXEDMASK"):
            statement()
        elif key == "PIN":
            name = words[position + 1]
            position += 2
            pin, position = read_lef_pin(words, position, name, where, dbu)
            if name in pins:
                raise ReadError(f"{where}: pin {name} is given twice")
            pins[name] = pin
        elif key == "OBS":
            end = words.index("END", position)
            position = end + 1
        else:
            raise ReadError(f"{where}: '{key}' is not read by this script")
    if size is None:
        raise ReadError(f"{where}: no SIZE")
    return {
        "origin": origin,
        "has_origin": has_origin,
        "size": size,
        "pins": {name: pin for name, pin in pins.items() if pin["use"] not in SUPPLY_USES},
    }


def read_lef_pin(words, position, name, where, dbu):
    where = f"{where}, pin {name}"
    use = "SIGNAL"
    shapes = []

    def statement(start):
        try:
            end = words.index(";", start)
        except ValueError:
            raise ReadError(f"{where}: statement has no end")
        return words[start:end], end + 1

    while True:
        if position >= len(words):
            raise ReadError(f"{where}: no END")
        key = words[position]
        if key == "END":
            if words[position + 1] != name:
                raise ReadError(f"{where}: END {words[position + 1]} inside the pin")
            return {"use": use, "shapes": shapes}, position + 2
        if key == "USE":
            found, position = statement(position)
            use = found[1]
        elif key == "PORT":
            position += 1
            layer = None
            while words[position] != "END":
                found, position = statement(position)
                if found[0] == "LAYER":
                    layer = found[1]
                elif found[0] == "CLASS":
                    pass
                elif found[0] == "RECT":
                    numbers = found[1:]
                    if numbers[:1] == ["MASK"]:
                        numbers = numbers[2:]
                    if len(numbers) != 4 or layer is None:
                        raise ReadError(f"{where}: RECT {' '.join(found[1:])} not read")
                    x1, y1, x2, y2 = (dbu(number) for number in numbers)
                    shapes.append((layer,) + normalize(x1, y1, x2, y2))
                else:
                    raise ReadError(f"{where}: '{found[0]}' in a port is not read by this script")
            position += 1
        elif key in ("DIRECTION", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                     "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY") or key.startswith("ANTENNA"):
            _, position = statement(position)
        else:
            raise ReadError(f"{where}: '{key}' is not read by this script")


# The LEF's frame in the DEF's coordinates. A LEF places its geometry shifted
# by ORIGIN, with the box from (0, 0) to SIZE on the placement point. That
# point is the die's lower-left corner where the box is the die. The router's
# write_abstract_lef writes no ORIGIN, geometry in the database's own
# coordinates and SIZE up to the die's upper-right corner, so where the die
# does not start at (0, 0) its box reaches from the database's origin.
def lef_frame(lef, design, label):
    x1, y1, x2, y2 = design["box"]
    width, height = lef["size"]
    ox, oy = lef["origin"]
    if (width, height) == (x2 - x1, y2 - y1):
        place = (x1, y1)
    elif (width, height) == (x2, y2) and not lef["has_origin"]:
        place = (0, 0)
    else:
        raise ReadError(
            f"{label} LEF: SIZE {um(width)} x {um(height)} with ORIGIN {um(ox)} {um(oy)} fits neither the die "
            f"{um(x1)} {um(y1)} {um(x2)} {um(y2)} nor the box from (0, 0) to its upper-right corner, "
            f"so the LEF's frame is unknown")
    shift = (ox + place[0], oy + place[1])
    box = (place[0], place[1], place[0] + width, place[1] + height)
    return shift, box


def um(value):
    return f"{value / 1000:.3f}"


def side(shapes, box):
    x1, y1, x2, y2 = box
    edges = set()
    for _, a, b, c, d in shapes:
        if a == x1:
            edges.add("west")
        if c == x2:
            edges.add("east")
        if b == y1:
            edges.add("south")
        if d == y2:
            edges.add("north")
    return "+".join(sorted(edges)) if edges else "none"


def describe(view):
    layer, x1, y1, x2, y2 = view["shapes"][0] if view["shapes"] else ("-", 0, 0, 0, 0)
    more = f" +{len(view['shapes']) - 1} shapes" if len(view["shapes"]) > 1 else ""
    return f"{view['side']:<5} {layer:<3} {um(x1):>8} {um(y1):>8} {um(x2):>8} {um(y2):>8}{more}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="gsch_top")
    parser.add_argument("--revision-top", help="the revision's design name, where it differs")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--base-lef", required=True)
    parser.add_argument("--def", dest="revision_def", required=True)
    parser.add_argument("--lef", dest="revision_lef", required=True)
    parser.add_argument("--labels", nargs=2, default=["base", "revision"], metavar=("BASE", "REVISION"))
    arguments = parser.parse_args()
    base_label, revision_label = arguments.labels

    # Both revisions in the base's frame
    views = {}
    try:
        for label, top, def_path, lef_path in (
                (base_label, arguments.top, arguments.base_def, arguments.base_lef),
                (revision_label, arguments.revision_top or arguments.top, arguments.revision_def, arguments.revision_lef)):
            design = read_def(def_path, top)
            if design["units"] != 1000:
                raise ReadError(f"{def_path}: {design['units']} units a micron, 1000 expected")
            lef = read_lef(lef_path, top, design["units"])
            (dx, dy), box = lef_frame(lef, design, label)
            print(f"FRAME {label} DEF: die {' '.join(um(v) for v in design['box'])}")
            print(f"FRAME {label} LEF: SIZE {um(lef['size'][0])} x {um(lef['size'][1])}, "
                  f"{'ORIGIN ' + um(lef['origin'][0]) + ' ' + um(lef['origin'][1]) if lef['has_origin'] else 'no ORIGIN'}, "
                  f"box {' '.join(um(v) for v in box)} in DEF coordinates")
            if box != design["box"]:
                print(f"NOTE {label} LEF: its SIZE box is not the die, it reaches "
                      f"{um(design['box'][0] - box[0])} um west and {um(design['box'][1] - box[1])} um south of it")
            views[(label, "DEF")] = {
                name: {"shapes": pin["shapes"], "side": side(pin["shapes"], design["box"])}
                for name, pin in design["pins"].items()}
            moved = {}
            for name, pin in lef["pins"].items():
                shapes = sorted((layer, a + dx, b + dy, c + dx, d + dy) for layer, a, b, c, d in pin["shapes"])
                moved[name] = {"shapes": shapes, "side": side(shapes, box)}
            views[(label, "LEF")] = moved
    except ReadError as error:
        print(f"FAIL cannot compare: {error}")
        return 2
    except IndexError:
        print("FAIL cannot compare: a file ends inside a statement")
        return 2

    comparisons = [
        ((revision_label, "DEF"), (base_label, "DEF")),
        ((revision_label, "LEF"), (base_label, "LEF")),
        ((base_label, "LEF"), (base_label, "DEF")),
        ((revision_label, "LEF"), (revision_label, "DEF")),
    ]
    names = sorted(set().union(*(view.keys() for view in views.values())))
    reference = views[(base_label, "DEF")]
    print("CHECKS " + ", ".join(f"{a[0]} {a[1]} = {b[0]} {b[1]}" for a, b in comparisons))
    print(f"{'result':<6} {'pin':<22} {'side':<5} {'lyr':<3} {'x1_um':>8} {'y1_um':>8} {'x2_um':>8} {'y2_um':>8}  "
          f"(as in the {base_label} DEF)")
    failed = 0
    missing = 0
    for name in names:
        faults = []
        absent = [f"{label} {kind}" for (label, kind), view in views.items() if name not in view]
        if absent:
            missing += 1
            faults.append("missing from " + ", ".join(absent))
        else:
            for kind, view in views.items():
                if view[name]["side"] == "none":
                    faults.append(f"{kind[0]} {kind[1]} on no edge")
            for first, second in comparisons:
                one = views[first][name]
                other = views[second][name]
                if one != other:
                    faults.append(f"{first[0]} {first[1]} {describe(one)} differs from {second[0]} {second[1]}")
        shown = describe(reference[name]) if name in reference else "-"
        if faults:
            failed += 1
            print(f"{'FAIL':<6} {name:<22} {shown}  " + "; ".join(faults))
        else:
            print(f"{'same':<6} {name:<22} {shown}")

    if failed:
        print(f"FAIL pins: {failed} of {len(names)} signal and clock pins differ or are missing ({missing} missing), "
              f"{revision_label} against {base_label}")
        return 1
    print(f"PASS pins: all {len(names)} signal and clock pins have the same layer, rectangle and side in "
          f"{revision_label} and {base_label}, DEF and LEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
