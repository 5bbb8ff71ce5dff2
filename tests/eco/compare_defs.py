#!/usr/bin/env python3
"""An ECO'd routed DEF of the top against the released DEF that the ECO started from."""

import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict


class ReadError(Exception):
    pass


SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES",
            "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "PROPERTYDEFINITIONS", "STYLES")
REQUIRED_SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")

FILLER_MASTER = re.compile(r"FILLER|DECAPx")

# Keywords after '+' and the number of words that follow them
COMPONENT_KEYS = {"SOURCE": 1, "WEIGHT": 1, "EEQMASTER": 1, "REGION": 1, "MASKSHIFT": 1, "ROUTEHALO": 3}
NET_KEYS = {"USE": 1, "NONDEFAULTRULE": 1, "SOURCE": 1, "WEIGHT": 1, "ORIGINAL": 1, "PATTERN": 1,
            "ESTCAP": 1, "FREQUENCY": 1, "XTALK": 1, "FIXEDBUMP": 0}
PIN_KEYS = {"NET": 1, "SPECIAL": 0, "DIRECTION": 1, "USE": 1, "SUPPLYSENSITIVITY": 1,
            "GROUNDSENSITIVITY": 1, "NETEXPR": 1, "PORT": 0}
WIRING_KEYS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
NUMBER = re.compile(r"-?\d+")

# Most components have this form, and reading them by one pattern keeps a
# top of 40,000 components within a second.
PLAIN_COMPONENT = re.compile(
    r"\s*-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+(\S+))?\s+\+\s+(PLACED|FIXED|COVER)"
    r"\s+\(\s+(-?\d+)\s+(-?\d+)\s+\)\s+(N|S|E|W|FN|FS|FE|FW)\s*")


# DEF reading

def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    lines = text.split("\n")

    header = []
    sections = {}
    ended = False
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if not line or line.startswith("#"):
            continue
        keyword = line.split()[0]
        if line.split() == ["END", "DESIGN"]:
            ended = True
            break
        if keyword in SECTIONS:
            closing = "END " + keyword
            start = index
            while index < len(lines) and lines[index].strip() != closing:
                index += 1
            if index == len(lines):
                raise ReadError(f"{path}: {keyword} at line {start} has no {closing}")
            if keyword in sections:
                raise ReadError(f"{path}: {keyword} is given twice")
            sections[keyword] = read_section(path, line, lines[start:index])
            index += 1
            continue
        statement = line
        while not statement.endswith(";"):
            if index == len(lines):
                raise ReadError(f"{path}: '{line[:60]}' has no end")
            statement += " " + lines[index].strip()
            index += 1
        header.append(" ".join(statement.split()))
    if not ended:
        raise ReadError(f"{path}: no END DESIGN")
    for keyword in REQUIRED_SECTIONS:
        if keyword not in sections:
            raise ReadError(f"{path}: no {keyword} section")

    units = [statement for statement in header if statement.startswith("UNITS ")]
    if len(units) != 1 or not re.fullmatch(r"UNITS DISTANCE MICRONS \d+ ;", units[0]):
        raise ReadError(f"{path}: no UNITS DISTANCE MICRONS")
    if not any(statement.startswith("DIEAREA ") for statement in header):
        raise ReadError(f"{path}: no DIEAREA")
    rows = sorted({int(statement.split()[4]) for statement in header if statement.startswith("ROW ")})
    steps = [upper - lower for lower, upper in zip(rows, rows[1:])]
    if not steps:
        raise ReadError(f"{path}: fewer than two ROW heights, so the row height is unknown")

    return {
        "path": path,
        "units": int(units[0].split()[3]),
        "row_height": min(steps),
        "header": header,
        "sections": sections,
        "components": read_components(path, sections["COMPONENTS"]),
        "pins": read_pins(path, sections["PINS"]),
        "nets": read_nets(path, sections["NETS"]),
    }


def read_section(path, opening, body):
    keyword = opening.split()[0]
    statements = "\n".join(body).split(";")
    if statements[-1].strip():
        raise ReadError(f"{path}: {keyword} ends inside the statement '{' '.join(statements[-1].split()[:6])}'")
    statements = statements[:-1]
    for statement in statements:
        if not statement.strip():
            raise ReadError(f"{path}: {keyword} holds an empty statement")
    announced = re.fullmatch(rf"{keyword}\s+(\d+)\s*;", opening)
    if keyword != "PROPERTYDEFINITIONS":
        if not announced:
            raise ReadError(f"{path}: '{opening}' not read")
        if int(announced.group(1)) != len(statements):
            raise ReadError(f"{path}: {keyword} {announced.group(1)} announced, {len(statements)} read")
    return statements


def take(words, position, count, where):
    if position + count > len(words):
        raise ReadError(f"{where}: statement ends early")
    return words[position:position + count]


def point(words, position, where):
    opening, x, y, closing = take(words, position, 4, where)
    if opening != "(" or closing != ")" or not NUMBER.fullmatch(x) or not NUMBER.fullmatch(y):
        raise ReadError(f"{where}: point expected at '{' '.join(words[position:position + 4])}'")
    return int(x), int(y)


def read_components(path, statements):
    components = {}
    for statement in statements:
        plain = PLAIN_COMPONENT.fullmatch(statement)
        if plain:
            name, master, source, status, x, y, orientation = plain.groups()
            if name in components:
                raise ReadError(f"{path}: component {name}: given twice")
            components[name] = {"master": master, "status": status, "location": (int(x), int(y)),
                                "orientation": orientation, "other": [("SOURCE", source)] if source else []}
            continue
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise ReadError(f"{path}: COMPONENTS statement '{' '.join(words[:6])}' not read")
        name = words[1]
        where = f"{path}: component {name}"
        component = {"master": words[2], "status": None, "location": None, "orientation": None, "other": []}
        position = 3
        while position < len(words):
            plus, key = take(words, position, 2, where)
            if plus != "+":
                raise ReadError(f"{where}: '{plus}' not read")
            if key in ("PLACED", "FIXED", "COVER"):
                component["status"] = key
                component["location"] = point(words, position + 2, where)
                component["orientation"] = take(words, position + 6, 1, where)[0]
                if component["orientation"] not in ORIENTATIONS:
                    raise ReadError(f"{where}: orientation '{component['orientation']}' not read")
                position += 7
            elif key == "UNPLACED":
                component["status"] = key
                position += 2
            elif key == "HALO":
                count = 5 if take(words, position + 2, 1, where)[0] == "SOFT" else 4
                component["other"].append(tuple(take(words, position + 1, count + 1, where)))
                position += 2 + count
            elif key in COMPONENT_KEYS:
                component["other"].append(tuple(take(words, position + 1, COMPONENT_KEYS[key] + 1, where)))
                position += 2 + COMPONENT_KEYS[key]
            else:
                raise ReadError(f"{where}: '+ {key}' is not read by this script")
        if name in components:
            raise ReadError(f"{where}: given twice")
        components[name] = component
    return components


def read_pins(path, statements):
    pins = {}
    for statement in statements:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            raise ReadError(f"{path}: PINS statement '{' '.join(words[:6])}' not read")
        name = words[1]
        where = f"{path}: pin {name}"
        pin = {"NET": None, "DIRECTION": None, "USE": None, "SPECIAL": False, "ports": []}
        port = None
        position = 2
        while position < len(words):
            plus, key = take(words, position, 2, where)
            if plus != "+":
                raise ReadError(f"{where}: '{plus}' not read")
            position += 2
            if key == "PORT" or port is None and key in ("LAYER", "PLACED", "FIXED", "COVER"):
                port = {"shapes": [], "placement": None}
                pin["ports"].append(port)
            if key == "LAYER":
                layer = take(words, position, 1, where)[0]
                position += 1
                rules = []
                while position < len(words) and words[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    rules.extend(take(words, position, 2, where))
                    position += 2
                corner = point(words, position, where)
                other = point(words, position + 4, where)
                position += 8
                port["shapes"].append((layer, tuple(rules), corner, other))
            elif key in ("PLACED", "FIXED", "COVER"):
                location = point(words, position, where)
                orientation = take(words, position + 4, 1, where)[0]
                if orientation not in ORIENTATIONS:
                    raise ReadError(f"{where}: orientation '{orientation}' not read")
                port["placement"] = (key, location, orientation)
                position += 5
            elif key == "SPECIAL":
                pin["SPECIAL"] = True
            elif key == "PORT":
                pass
            elif key in PIN_KEYS:
                pin[key] = " ".join(take(words, position, PIN_KEYS[key], where))
                position += PIN_KEYS[key]
            else:
                raise ReadError(f"{where}: '+ {key}' is not read by this script")
        if name in pins:
            raise ReadError(f"{where}: given twice")
        pins[name] = pin
    return pins


def read_nets(path, statements):
    nets = {}
    for statement in statements:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            raise ReadError(f"{path}: NETS statement '{' '.join(words[:6])}' not read")
        name = words[1]
        where = f"{path}: net {name}"
        count = len(words)
        connections = []
        position = 2
        while position < count and words[position] == "(":
            if position + 3 < count and words[position + 3] == ")":
                connections.append((words[position + 1], words[position + 2]))
                position += 4
            elif words[position + 3:position + 6] == ["+", "SYNTHESIZED", ")"]:
                connections.append((words[position + 1], words[position + 2]))
                position += 6
            else:
                raise ReadError(f"{where}: connection '{' '.join(words[position:position + 5])}' not read")
        attributes = []
        wiring = ""
        while position < count:
            plus, key = take(words, position, 2, where)
            if plus != "+":
                raise ReadError(f"{where}: '{plus}' not read")
            if key in WIRING_KEYS:
                wiring = " ".join(words[position:])
                for later in re.findall(r"\+ (\S+)", wiring):
                    if later not in WIRING_KEYS and later != "SHAPE":
                        raise ReadError(f"{where}: '+ {later}' after the wiring is not read by this script")
                break
            if key not in NET_KEYS:
                raise ReadError(f"{where}: '+ {key}' is not read by this script")
            attributes.append(" ".join(take(words, position + 1, NET_KEYS[key] + 1, where)))
            position += 2 + NET_KEYS[key]
        if name in nets:
            raise ReadError(f"{where}: given twice")
        nets[name] = {"connections": connections, "attributes": attributes, "wiring": wiring}
    return nets


# Comparison

class Report:
    def __init__(self, units):
        self.units = units
        self.lines = []
        self.failures = 0

    def fail(self, text):
        self.failures += 1
        self.lines.append("FAIL " + text)

    def note(self, text):
        self.lines.append("NOTE " + text)

    def um(self, value):
        return f"{value / self.units:.3f}"

    def place(self, location):
        if location is None:
            return "(unplaced)"
        return f"({self.um(location[0])}, {self.um(location[1])})"


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def shortened(items, limit=6):
    items = list(items)
    shown = ", ".join(items[:limit])
    return shown + (f" and {len(items) - limit} more" if len(items) > limit else "")


def compare_header(released, revised, report):
    def grouped(statements):
        groups = defaultdict(list)
        for statement in statements:
            groups[statement.split()[0]].append(statement)
        return groups

    before = grouped(released["header"])
    after = grouped(revised["header"])
    for keyword in sorted(set(before) | set(after)):
        old = before.get(keyword, [])
        new = after.get(keyword, [])
        if old == new:
            continue
        if len(old) == 1 and len(new) == 1:
            report.fail(f"header {keyword}: '{old[0]}' -> '{new[0]}'")
            continue
        lost = list((Counter(old) - Counter(new)).elements())
        gained = list((Counter(new) - Counter(old)).elements())
        detail = [f"{len(old)} released, {len(new)} ECO'd"]
        if lost:
            detail.append(f"{len(lost)} lost, the first '{lost[0]}'")
        if gained:
            detail.append(f"{len(gained)} new, the first '{gained[0]}'")
        if not lost and not gained:
            detail.append("the same statements in another order")
        report.fail(f"header {keyword}: " + ", ".join(detail))


def label(statement):
    return statement.split()[1] if statement.startswith("- ") else statement[:40]


def compare_sections(released, revised, report):
    names = set(released["sections"]) | set(revised["sections"])
    for keyword in sorted(names - {"COMPONENTS", "PINS", "NETS"}):
        if keyword not in released["sections"] or keyword not in revised["sections"]:
            side = "released" if keyword in released["sections"] else "ECO'd"
            report.fail(f"section {keyword}: only in the {side} DEF")
            continue
        old = [" ".join(statement.split()) for statement in released["sections"][keyword]]
        new = [" ".join(statement.split()) for statement in revised["sections"][keyword]]
        if old == new:
            continue
        lost = {label(statement) for statement in Counter(old) - Counter(new)}
        gained = {label(statement) for statement in Counter(new) - Counter(old)}
        if not lost and not gained:
            report.note(f"section {keyword}: the same statements in another order")
            continue

        # The router may define vias of its own for new wiring, so only
        # changed or lost definitions fail.
        if keyword == "VIAS" and not lost:
            report.note(f"section VIAS: {plural(len(gained), 'via definition')} added: {shortened(sorted(gained))}")
            continue

        changes = [f"{name} changed" for name in sorted(lost & gained)]
        changes += [f"{name} lost" for name in sorted(lost - gained)]
        changes += [f"{name} added" for name in sorted(gained - lost)]
        report.fail(f"section {keyword}: " + shortened(changes))


def compare_pins(released, revised, report):
    before = released["pins"]
    after = revised["pins"]
    for name in sorted(set(before) | set(after)):
        if name not in after:
            report.fail(f"pin {name}: missing from the ECO'd DEF")
        elif name not in before:
            report.fail(f"pin {name}: added in the ECO'd DEF")
        elif before[name] != after[name]:
            fields = ["shapes and placement" if field == "ports" else field.lower()
                      for field in before[name] if before[name][field] != after[name][field]]
            report.fail(f"pin {name}: {', '.join(fields)} differ")


def compare_components(released, revised, arguments, report):
    masters = arguments.masters.replace(",", " ").split()
    before = {name: cell for name, cell in released["components"].items() if not FILLER_MASTER.match(cell["master"])}
    after = {name: cell for name, cell in revised["components"].items() if not FILLER_MASTER.match(cell["master"])}

    for name in sorted(before):
        old = before[name]
        if name not in after:
            report.fail(f"component {name}: {old['master']} at {report.place(old['location'])} is missing "
                        f"from the ECO'd DEF")
            continue
        new = after[name]
        if old == new:
            continue
        changes = []
        if old["master"] != new["master"]:
            changes.append(f"master {old['master']} -> {new['master']}")
        if old["status"] != new["status"]:
            changes.append(f"status {old['status']} -> {new['status']}")
        if old["location"] != new["location"]:
            changes.append(f"moved from {report.place(old['location'])} to {report.place(new['location'])} um")
        if old["orientation"] != new["orientation"]:
            changes.append(f"orientation {old['orientation']} -> {new['orientation']}")
        if old["other"] != new["other"]:
            changes.append(f"attributes {old['other']} -> {new['other']}")
        report.fail(f"component {name}: " + ", ".join(changes))

    eco_cells = {}
    for name in sorted(set(after) - set(before)):
        cell = after[name]
        if not name.startswith(arguments.prefix):
            report.fail(f"component {name}: {cell['master']} added, not named as an ECO cell")
        elif not any(fnmatch.fnmatchcase(cell["master"], pattern) for pattern in masters):
            report.fail(f"component {name}: master {cell['master']} is not an ECO cell master ({arguments.masters})")
        elif cell["status"] not in ("PLACED", "FIXED"):
            report.fail(f"component {name}: ECO cell is {cell['status'] or 'without a placement'}")
        else:
            eco_cells[name] = cell

    # Fillers by position, since new fillers get new names
    def fillers(design):
        found = Counter()
        names = defaultdict(list)
        for name, cell in design["components"].items():
            if FILLER_MASTER.match(cell["master"]):
                key = (cell["master"], cell["location"], cell["orientation"])
                found[key] += 1
                names[key].append(name)
        return found, names

    old_fillers, old_names = fillers(released)
    new_fillers, new_names = fillers(revised)
    window = round(arguments.filler_window_um * released["units"])
    rows = 2 * released["row_height"]
    changes = {"removed": old_fillers - new_fillers, "added": new_fillers - old_fillers}
    for change, names in (("removed", old_names), ("added", new_names)):
        for key, count in sorted(changes[change].items(), key=lambda item: (item[0][1] or (0, 0), item[0][0])):
            master, location, orientation = key
            near = location is not None and any(
                abs(location[0] - cell["location"][0]) <= window and abs(location[1] - cell["location"][1]) <= rows
                for cell in eco_cells.values())
            if not near:
                report.fail(f"filler {change} {master} {orientation} at {report.place(location)} "
                            f"({shortened(sorted(names[key]), 2)}): not within {arguments.filler_window_um:g} um "
                            f"in x and 2 rows in y of an ECO cell")
    return eco_cells, sum(changes["removed"].values()), sum(changes["added"].values())


def compare_connectivity(released, revised, eco_cells, arguments, report):
    before = released["nets"]
    after = revised["nets"]

    # ECO cell pins and the nets on them
    pin_nets = defaultdict(list)
    for name, net in after.items():
        for component, pin in net["connections"]:
            if component in eco_cells:
                pin_nets[(component, pin)].append(name)
    parent = {}

    def root(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    for cell in sorted(eco_cells):
        pins = sorted(pin for component, pin in pin_nets if component == cell)
        if pins != ["A", "Y"] or any(len(pin_nets[(cell, pin)]) != 1 for pin in pins):
            described = ", ".join(f"{pin} on {'/'.join(pin_nets[(cell, pin)])}" for pin in pins) or "no pin connected"
            report.fail(f"ECO cell {cell}: {described}, its A and Y on one net each expected")
            continue
        input_net = pin_nets[(cell, "A")][0]
        output_net = pin_nets[(cell, "Y")][0]
        if root(input_net) == root(output_net):
            report.fail(f"ECO cell {cell}: its input net {input_net} and output net {output_net} are already joined")
            continue
        parent[root(output_net)] = root(input_net)

    groups = defaultdict(list)
    for name in after:
        groups[root(name)].append(name)

    eco_nets = set()
    split = {}
    for members in groups.values():
        members.sort()
        known = [name for name in members if name in before]
        cells = sorted({component for name in members for component, _ in after[name]["connections"]
                        if component in eco_cells})
        if len(members) > 1 or cells:
            eco_nets.update(members)
        if len(known) > 1:
            report.fail(f"nets {shortened(known)}: joined through ECO cells {shortened(cells)}")
            continue
        if not known:
            if len(members) == 1 and not cells:
                report.fail(f"net {members[0]}: added in the ECO'd DEF, on no ECO cell")
            else:
                report.fail(f"nets {shortened(members)}: ECO nets on cells {shortened(cells)} hold no released net")
            continue
        name = known[0]
        for member in members:
            if member != name and not member.startswith(arguments.prefix):
                report.fail(f"net {member}: new on ECO cells of {name}, not named as an ECO net")
        merged = Counter(connection for member in members for connection in after[member]["connections"]
                         if connection[0] not in eco_cells)
        original = Counter(before[name]["connections"])
        if merged != original:
            missing = sorted(original - merged)
            extra = sorted(merged - original)
            detail = []
            if missing:
                detail.append("lost " + shortened(f"{component} {pin}" for component, pin in missing))
            if extra:
                detail.append("gained " + shortened(f"{component} {pin}" for component, pin in extra))
            report.fail(f"net {name}: " + ", ".join(detail) + (" (ECO cells collapsed)" if cells else ""))
        if cells:
            split[name] = (cells, [member for member in members if member != name])

    for name in sorted(set(before) - set(after)):
        report.fail(f"net {name}: missing from the ECO'd DEF")

    for name in sorted(split):
        cells, new_nets = split[name]
        described = shortened(f"{cell} {eco_cells[cell]['master']}" for cell in cells)
        report.note(f"split net {name}: {plural(len(cells), 'ECO cell')} ({described}), new nets {shortened(new_nets)}")
    return split, eco_nets


def compare_wiring(released, revised, eco_nets, arguments, report):
    before = released["nets"]
    after = revised["nets"]
    eco_rewired = 0
    other_rewired = []
    for name in sorted(after):
        new = after[name]
        if name not in before:
            if not new["wiring"]:
                report.fail(f"net {name}: new and not routed")
            eco_rewired += name in eco_nets
            continue
        old = before[name]
        if old["attributes"] != new["attributes"]:
            report.fail(f"net {name}: attributes '{' + '.join(old['attributes'])}' -> '{' + '.join(new['attributes'])}'")
        if old["wiring"] == new["wiring"]:
            continue
        if old["wiring"] and not new["wiring"]:
            report.fail(f"net {name}: routed in the released DEF, not routed in the ECO'd DEF")
        if name in eco_nets:
            eco_rewired += 1
            continue
        other_rewired.append(name)
        old_segments = Counter(old["wiring"].split(" NEW "))
        new_segments = Counter(new["wiring"].split(" NEW "))
        if old_segments == new_segments:
            detail = "the same segments in another order"
        else:
            detail = (f"{sum((old_segments - new_segments).values())} of {sum(old_segments.values())} segments "
                      f"replaced by {sum((new_segments - old_segments).values())}")
        report.note(f"rewired net {name}: not split by the ECO, {detail}")
    if len(other_rewired) > arguments.max_other_rewired:
        report.fail(f"rewired: {plural(len(other_rewired), 'net')} not split by the ECO rewired, "
                    f"at most {arguments.max_other_rewired} allowed")
    return eco_rewired, other_rewired


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released", help="released routed DEF")
    parser.add_argument("revised", help="the same design's DEF after the ECO")
    parser.add_argument("--prefix", default="eco1_hold", help="name prefix of ECO cells and their nets")
    parser.add_argument("--masters", default="HB*xp67_ASAP7_75t_*", help="masters of ECO cells, glob patterns")
    parser.add_argument("--filler-window-um", type=float, default=12.0)
    parser.add_argument("--max-other-rewired", type=int, default=0)
    arguments = parser.parse_args()

    print(f"COMPARE released {arguments.released} with ECO'd {arguments.revised}")
    designs = []
    try:
        for path in (arguments.released, arguments.revised):
            try:
                designs.append(read_def(path))
            except (IndexError, ValueError) as error:
                raise ReadError(f"{path}: a statement not read ({error})")
    except ReadError as error:
        print(f"FAIL cannot compare: {error}")
        print("FAIL compare_defs: 1 finding, a DEF could not be read")
        return 2
    released, revised = designs

    report = Report(released["units"])
    compare_header(released, revised, report)
    compare_sections(released, revised, report)
    compare_pins(released, revised, report)
    eco_cells, removed, added = compare_components(released, revised, arguments, report)
    split, eco_nets = compare_connectivity(released, revised, eco_cells, arguments, report)
    eco_rewired, other_rewired = compare_wiring(released, revised, eco_nets, arguments, report)

    for line in report.lines:
        print(line)
    by_master = Counter(cell["master"] for cell in eco_cells.values())
    print(f"SUMMARY ECO cells: {len(eco_cells)}"
          + (" (" + ", ".join(f"{master} {count}" for master, count in sorted(by_master.items())) + ")"
             if eco_cells else ""))
    print(f"SUMMARY split nets: {len(split)}, new nets: {len(eco_nets) - len(split)}")
    print(f"SUMMARY fillers: {removed} removed, {added} added")
    print(f"SUMMARY rewired nets: {eco_rewired} ECO (split or new), {len(other_rewired)} other "
          f"(at most {arguments.max_other_rewired} allowed)")
    if report.failures:
        print(f"FAIL compare_defs: {plural(report.failures, 'finding')}")
        return 1
    print(f"PASS compare_defs: only the ECO differs ({len(eco_cells)} ECO cells on {len(split)} split nets, "
          f"{len(other_rewired)} other nets rewired)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
