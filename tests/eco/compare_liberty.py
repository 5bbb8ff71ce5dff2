#!/usr/bin/env python3
"""A timing model of the top against its released model of the same corner, arc by arc."""

import argparse
import bisect
import re
import sys

# Differences up to this are printing noise (ps, or fF for a capacitance)
NOISE = 0.0005

CORNERS = ("SS", "TT", "FF")
DIRECTIONS = ("input", "output", "inout", "internal")

TIME_UNITS = {"ps": 1.0, "ns": 1000.0, "us": 1.0e6}
LOAD_UNITS = {"ff": 1.0, "pf": 1000.0}

# Tables of a timing group, all of them in the library's time unit
TIME_TABLES = {
    "cell_rise", "cell_fall", "rise_transition", "fall_transition",
    "rise_constraint", "fall_constraint", "rise_propagation", "fall_propagation",
    "retaining_rise", "retaining_fall",
}

# Attributes that identify a timing group within its pin
ARC_KEYS = ("related_pin", "timing_type", "timing_sense", "when", "sdf_cond")

# Numeric pin attributes by the figure under which they are reported
PIN_FIGURES = {
    "capacitance": ("capacitance", "rise_capacitance", "fall_capacitance",
                    "rise_capacitance_range", "fall_capacitance_range"),
    "max_transition": ("max_transition",),
    "min_transition": ("min_transition",),
    "max_capacitance": ("max_capacitance",),
    "min_capacitance": ("min_capacitance",),
}

# Library attributes left out, since the units are converted and the rest is free text
FREE_ATTRIBUTES = {"time_unit", "capacitive_load_unit", "comment", "date", "revision"}

# The inputs whose hold the run record quotes
NOTE_PORTS = "s_axil_*"


class ReadError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.simple = []
        self.complex = []
        self.groups = []

    def attribute(self, name):
        values = [value for key, value in self.simple if key == name]
        return values[-1] if values else None

    def name(self):
        return self.args[0] if self.args else ""


# Liberty reader

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+|"')


def tokenize(text, path):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    if "/*" in text:
        raise ReadError(f"{path}: a comment is not closed")
    tokens = []
    for number, line in enumerate(text.split("\n"), 1):
        # A string may not run on past a line end, but a list of them may.
        line = re.sub(r"\\\s*$", "", line)
        for token in TOKEN.findall(line):
            if token == '"':
                raise ReadError(f"{path}:{number}: a string is not closed")
            tokens.append((token, number))
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise ReadError(f"{path}: cannot be read ({error})")
    tokens = tokenize(text, path)
    position = 0

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def where():
        line = tokens[min(position, len(tokens) - 1)][1] if tokens else 0
        return f"{path}:{line}"

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ReadError(f"{path}: the file ends inside a group" if expected is None
                            else f"{path}: the file ends where '{expected}' was expected")
        token = tokens[position][0]
        if expected is not None and token != expected:
            raise ReadError(f"{where()}: '{expected}' expected, '{token}' found")
        position += 1
        return token

    def statement(parent):
        name = take()
        line = tokens[position - 1][1]
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_.]*", name):
            raise ReadError(f"{path}:{line}: '{name}' is not an attribute or group name")
        following = take()
        if following == ":":
            words = []
            while peek() not in (";", None, "}", "{"):
                words.append(unquote(take()))
            take(";")
            if not words:
                raise ReadError(f"{path}:{line}: attribute '{name}' has no value")
            parent.simple.append((name, " ".join(words)))
            return
        if following != "(":
            raise ReadError(f"{path}:{line}: ':' or '(' expected after '{name}', '{following}' found")
        args = []
        while peek() != ")":
            token = take()
            if token == ",":
                continue
            if token in ("(", "{", "}", ";", ":"):
                raise ReadError(f"{path}:{line}: '{token}' inside the arguments of '{name}'")
            args.append(unquote(token))
        take(")")
        if peek() == "{":
            take("{")
            group = Group(name, args, line)
            while peek() != "}":
                if peek() is None:
                    raise ReadError(f"{path}: the file ends inside {name}({', '.join(args)}) of line {line}")
                statement(group)
            take("}")
            parent.groups.append(group)
        else:
            take(";")
            parent.complex.append((name, args))

    root = Group("file", [], 0)
    while peek() is not None:
        statement(root)
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1 or root.simple or root.complex or len(root.groups) != 1:
        raise ReadError(f"{path}: the file must hold exactly one library group")
    return libraries[0]


# Numbers and units

def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReadError(f"{where}: '{text}' is not a number")


def numbers(texts, where):
    result = []
    for text in texts:
        for item in text.split(","):
            if not item.strip():
                raise ReadError(f"{where}: an empty number in '{text}'")
            result.append(number(item.strip(), where))
    return result


def time_scale(library, path):
    unit = library.attribute("time_unit")
    if unit is None:
        raise ReadError(f"{path}: the library has no time_unit")
    match = re.fullmatch(r"(1|10|100)(ps|ns|us)", unit.strip())
    if not match:
        raise ReadError(f"{path}: time_unit '{unit}' is not handled")
    return int(match.group(1)) * TIME_UNITS[match.group(2)]


def load_scale(library, path):
    for name, args in library.complex:
        if name == "capacitive_load_unit":
            if len(args) != 2 or args[1].lower() not in LOAD_UNITS:
                raise ReadError(f"{path}: capacitive_load_unit({', '.join(args)}) is not handled")
            return number(args[0], path) * LOAD_UNITS[args[1].lower()]
    raise ReadError(f"{path}: the library has no capacitive_load_unit")


def axis_scale(variable, model, where):
    if variable.endswith("transition"):
        return model.time
    if variable.endswith("capacitance"):
        return model.load
    raise ReadError(f"{where}: table variable '{variable}' is not handled")


def axis_unit(variable):
    return "ps" if variable.endswith("transition") else "fF"


# The model as compared

class Table:
    def __init__(self, variables, axes, values):
        self.variables = variables
        self.axes = axes
        self.values = values

    def at(self, point):
        """Value at a point, linear between breakpoints and beyond the outer ones."""
        def along(axis, x):
            if len(axis) == 1:
                return [(0, 1.0)]
            index = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
            low, high = axis[index], axis[index + 1]
            weight = (x - low) / (high - low)
            return [(index, 1.0 - weight), (index + 1, weight)]

        if not self.axes:
            return self.values[0]
        if len(self.axes) == 1:
            return sum(weight * self.values[i] for i, weight in along(self.axes[0], point[0]))
        width = len(self.axes[1])
        return sum(weight_1 * weight_2 * self.values[i * width + j]
                   for i, weight_1 in along(self.axes[0], point[0])
                   for j, weight_2 in along(self.axes[1], point[1]))

    def points(self):
        if not self.axes:
            return [()]
        if len(self.axes) == 1:
            return [(x,) for x in self.axes[0]]
        return [(x, y) for x in self.axes[0] for y in self.axes[1]]


class Model:
    def __init__(self, path):
        self.path = path
        self.library = parse_liberty(path)
        self.time = time_scale(self.library, path)
        self.load = load_scale(self.library, path)
        self.templates = {}
        for group in self.library.groups:
            if group.kind == "lu_table_template":
                self.templates[group.name()] = group
            elif group.kind not in ("cell", "type"):
                raise ReadError(f"{path}:{group.line}: group '{group.kind}' in the library is not handled")
        cells = [group for group in self.library.groups if group.kind == "cell"]
        if len(cells) != 1:
            raise ReadError(f"{path}: {len(cells)} cells, one expected")
        self.cell = cells[0]
        self.pins = {}
        self.directions = {}
        self.arcs = {}
        for group in self.cell.groups:
            if group.kind in ("pin", "bus", "bundle"):
                self.read_pin(group, None)
            elif group.kind != "pg_pin":
                raise ReadError(f"{path}:{group.line}: group '{group.kind}' in the cell is not handled")

    def where(self, group):
        return f"{self.path}:{group.line}"

    def read_pin(self, group, bus_direction):
        direction = group.attribute("direction") or bus_direction
        if group.kind in ("bus", "bundle"):
            for member in group.groups:
                if member.kind != "pin":
                    raise ReadError(f"{self.where(member)}: group '{member.kind}' in a {group.kind} is not handled")
                self.read_pin(member, direction)
            return
        name = group.name()
        if name in self.pins:
            raise ReadError(f"{self.where(group)}: pin {name} appears twice")
        if direction not in DIRECTIONS:
            raise ReadError(f"{self.where(group)}: pin {name} has no known direction")
        self.pins[name] = group
        self.directions[name] = direction
        arcs = {}
        for member in group.groups:
            if member.kind != "timing":
                raise ReadError(f"{self.where(member)}: group '{member.kind}' in pin {name} is not handled")
            unknown = [key for key, _ in member.simple if key not in ARC_KEYS]
            unknown += [key for key, _ in member.complex]
            if unknown:
                raise ReadError(f"{self.where(member)}: attribute '{unknown[0]}' of a timing group is not handled")
            key = tuple(member.attribute(attribute) or "" for attribute in ARC_KEYS)
            if not key[1]:
                key = key[:1] + ("combinational",) + key[2:]
            if key in arcs:
                raise ReadError(f"{self.where(member)}: two timing groups of pin {name} share {arc_label(key)}")
            arcs[key] = self.read_tables(member, name)
        self.arcs[name] = arcs

    def read_tables(self, timing, pin):
        tables = {}
        for group in timing.groups:
            where = self.where(group)
            if group.kind not in TIME_TABLES:
                raise ReadError(f"{where}: table '{group.kind}' of pin {pin} is not handled")
            if group.kind in tables:
                raise ReadError(f"{where}: table '{group.kind}' appears twice in one timing group")
            if len(group.args) != 1:
                raise ReadError(f"{where}: table '{group.kind}' names no template")
            variables, indices = [], {}
            if group.args[0] != "scalar":
                template = self.templates.get(group.args[0])
                if template is None:
                    raise ReadError(f"{where}: template '{group.args[0]}' is not defined")
                for position in (1, 2, 3):
                    variable = template.attribute(f"variable_{position}")
                    if variable is not None:
                        variables.append(variable)
                for name, args in template.complex:
                    indices[name] = args
            values = None
            for name, args in group.complex:
                if name.startswith("index_"):
                    indices[name] = args
                elif name == "values":
                    values = args
                else:
                    raise ReadError(f"{where}: attribute '{name}' of a table is not handled")
            if group.simple or group.groups:
                raise ReadError(f"{where}: table '{group.kind}' holds more than indices and values")
            if values is None:
                raise ReadError(f"{where}: table '{group.kind}' has no values")
            if len(variables) > 2:
                raise ReadError(f"{where}: a table of {len(variables)} variables is not handled")
            axes = []
            for position, variable in enumerate(variables, 1):
                if f"index_{position}" not in indices:
                    raise ReadError(f"{where}: table '{group.kind}' has no index_{position}")
                scale = axis_scale(variable, self, where)
                axis = [scale * x for x in numbers(indices[f"index_{position}"], where)]
                if not axis or any(b <= a for a, b in zip(axis, axis[1:])):
                    raise ReadError(f"{where}: index_{position} does not rise")
                axes.append(axis)
            values = [self.time * x for x in numbers(values, where)]
            expected = 1
            for axis in axes:
                expected *= len(axis)
            if len(values) != expected:
                raise ReadError(f"{where}: table '{group.kind}' has {len(values)} values, its indices give {expected}")
            tables[group.kind] = Table(variables, axes, values)
        if not tables:
            raise ReadError(f"{self.where(timing)}: a timing group of pin {pin} has no table")
        return tables


def arc_label(key):
    related, timing_type, sense, when, sdf_cond = key
    qualifiers = [sense]
    if when:
        qualifiers.append(f"when={when}")
    if sdf_cond:
        qualifiers.append(f"sdf_cond={sdf_cond}")
    qualifiers = [item for item in qualifiers if item]
    return timing_type + (f"({','.join(qualifiers)})" if qualifiers else "")


# Bounds

class Rule:
    def __init__(self, line, direction, port, figure, corner, bound, cause):
        self.line = line
        self.direction = direction
        self.port = port
        self.figure = figure
        self.corner = corner
        self.bound = bound
        self.cause = cause
        self.used = False

    def matches(self, direction, port, figure, corner):
        return (self.direction in ("*", direction)
                and self.corner in ("*", corner)
                and self.port.fullmatch(port) is not None
                and self.figure.fullmatch(figure) is not None)


def star_pattern(text):
    """A pattern in which only * is special, so the brackets of a bus bit stay literal."""
    return re.compile(".*".join(re.escape(part) for part in text.split("*")))


def read_bounds(path):
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().split("\n")
    except (OSError, UnicodeDecodeError) as error:
        raise ReadError(f"{path}: cannot be read ({error})")
    rules = []
    for number_, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        where = f"{path}:{number_}"
        fields = text.split(None, 5)
        if len(fields) < 6:
            raise ReadError(f"{where}: direction, port, figure, corner, bound and cause expected")
        direction, port, figure, corner, bound, cause = fields
        if direction not in DIRECTIONS + ("*",):
            raise ReadError(f"{where}: direction '{direction}' is not input, output, inout, internal or *")
        if corner.upper() not in CORNERS + ("*",):
            raise ReadError(f"{where}: corner '{corner}' is not SS, TT, FF or *")
        if not re.fullmatch(r"\d+(\.\d+)?", bound):
            raise ReadError(f"{where}: bound '{bound}' is not a number of ps or fF")
        rules.append(Rule(number_, direction, star_pattern(port), star_pattern(figure),
                          corner.upper(), float(bound), cause))
    return rules


def find_rule(rules, direction, port, figure, corner):
    for rule in rules:
        if rule.matches(direction, port, figure, corner):
            rule.used = True
            return rule
    return None


# Comparison

class Line:
    def __init__(self, port, related, figure, unit):
        self.port = port
        self.related = related
        self.figure = figure
        self.unit = unit
        self.difference = 0.0
        self.where = ""
        self.bound = 0.0
        self.rule = None
        self.problems = []
        self.notes = []
        self.moved = {}
        self.arc = False

    def note(self, difference, where):
        if abs(difference) > abs(self.difference):
            self.difference = difference
            self.where = where

    def verdict(self):
        if self.problems or abs(self.difference) > self.bound + NOISE:
            return "FAIL"
        return "ok" if abs(self.difference) <= NOISE else "changed within bound"

    def text(self):
        detail = []
        if self.where:
            detail.append(self.where)
        for unit, shift in sorted(self.moved.items()):
            detail.append(f"breakpoints moved by up to {shift:.3f} {unit}")
        detail += self.notes
        if self.rule:
            detail.append(f"line {self.rule.line} of the bounds")
        detail += self.problems
        if self.unit:
            figures = f"{self.difference:+10.3f} {self.unit:2} {self.bound:7.3f}"
        else:
            figures = f"{'-':>10} {'':2} {'-':>7}"
        return (f"{self.port:24} {self.related or '-':8} {self.figure:30} {figures}  "
                f"{self.verdict():21} {'; '.join(detail)}").rstrip()


def compare_values(released, new, name, line):
    """Largest difference of two values lists (a range attribute, for example)."""
    if len(released) != len(new):
        line.problems.append(f"{name} has {len(released)} values released, {len(new)} new")
        return
    for old_value, new_value in zip(released, new):
        line.note(new_value - old_value, name)


def compare_table(name, released, new, line):
    if released.variables != new.variables:
        line.problems.append(f"{name} variables {','.join(released.variables) or 'scalar'} "
                             f"became {','.join(new.variables) or 'scalar'}")
        return
    for position, (old_axis, new_axis) in enumerate(zip(released.axes, new.axes), 1):
        if len(old_axis) != len(new_axis):
            # The model writer picks its own breakpoints, so where a bound
            # allows a change the new table is still read at the released
            # breakpoints below.
            message = f"{name} index_{position} has {len(old_axis)} breakpoints released, {len(new_axis)} new"
            if line.bound > NOISE:
                line.notes.append(message)
                continue
            line.problems.append(message)
            return
        shift = max(abs(a - b) for a, b in zip(old_axis, new_axis))
        if shift > NOISE:
            unit = axis_unit(released.variables[position - 1])
            line.moved[unit] = max(line.moved.get(unit, 0.0), shift)
            message = "breakpoints moved by more than the bound"
            if shift > line.bound + NOISE and message not in line.problems:
                line.problems.append(message)
    # The new table is read at the released breakpoints, as a timer would read it.
    for point, old_value in zip(released.points(), released.values):
        line.note(new.at(point) - old_value, name)


def compare_pin(name, direction, released, new, model_released, model_new, corner, rules, lines):
    # Attributes without a unit must be equal
    line = Line(name, "", "pin", "")
    old_words = {key: value for key, value in released.simple if not any(key in group for group in PIN_FIGURES.values())}
    new_words = {key: value for key, value in new.simple if not any(key in group for group in PIN_FIGURES.values())}
    for key in sorted(set(old_words) | set(new_words)):
        if old_words.get(key) != new_words.get(key):
            line.problems.append(f"{key} {old_words.get(key, 'absent')} became {new_words.get(key, 'absent')}")
    lines.append(line)

    # Capacitances and transition limits
    for figure, attributes in PIN_FIGURES.items():
        old_values, new_values = {}, {}
        for side, values, model in ((released, old_values, model_released), (new, new_values, model_new)):
            scale = model.time if "transition" in figure else model.load
            for key, value in side.simple:
                if key in attributes:
                    values[key] = [scale * number(value, model.where(side))]
            for key, args in side.complex:
                if key in attributes:
                    values[key] = [scale * x for x in numbers(args, model.where(side))]
        if not old_values and not new_values:
            continue
        line = Line(name, "", figure, "ps" if "transition" in figure else "fF")
        rule = find_rule(rules, direction, name, figure, corner)
        if rule:
            line.rule, line.bound = rule, rule.bound
        for key in sorted(set(old_values) | set(new_values)):
            if key not in old_values or key not in new_values:
                line.problems.append(f"{key} only in the {'new' if key in new_values else 'released'} model")
            else:
                compare_values(old_values[key], new_values[key], key, line)
        lines.append(line)
    unknown = [key for key, _ in released.complex + new.complex
               if not any(key in group for group in PIN_FIGURES.values())]
    if unknown:
        raise ReadError(f"pin {name}: attribute '{unknown[0]}' is not handled")


def signature(group):
    """A group's own attributes. The pins of a bus are compared on their own."""
    if any(member.kind != "pin" for member in group.groups):
        raise ReadError(f"line {group.line}: {group.kind}({group.name()}) holds groups that are not handled")
    return (group.kind, group.name(), tuple(sorted(group.simple)),
            tuple(sorted((key, tuple(args)) for key, args in group.complex)))


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def compare_models(released, new, corner, rules):
    lines = []

    # Library and cell
    line = Line("(library)", "", "library", "")
    for side_released, side_new, label in ((released.library, new.library, "library"),
                                           (released.cell, new.cell, "cell")):
        if side_released.name() != side_new.name():
            line.problems.append(f"{label} name {side_released.name()} became {side_new.name()}")
        # The cell's area is a figure with its own bound, below.
        free = FREE_ATTRIBUTES | ({"area"} if label == "cell" else set())
        old_words = {key: value for key, value in side_released.simple if key not in free}
        new_words = {key: value for key, value in side_new.simple if key not in free}
        for key in sorted(set(old_words) | set(new_words)):
            if old_words.get(key) != new_words.get(key):
                line.problems.append(f"{label} {key} {old_words.get(key, 'absent')} became {new_words.get(key, 'absent')}")
        old_complex = {(key, tuple(args)) for key, args in side_released.complex if key not in FREE_ATTRIBUTES}
        new_complex = {(key, tuple(args)) for key, args in side_new.complex if key not in FREE_ATTRIBUTES}
        for key in sorted({key for key, _ in old_complex ^ new_complex}):
            line.problems.append(f"{label} {key}(...) differs")

        # Bus types, buses and supply pins, as written
        kinds = ("type",) if label == "library" else ("pg_pin", "bus", "bundle")
        old_groups = {signature(group) for group in side_released.groups if group.kind in kinds}
        new_groups = {signature(group) for group in side_new.groups if group.kind in kinds}
        for kind, name in sorted({group[:2] for group in old_groups ^ new_groups}):
            line.problems.append(f"{label} {kind}({name}) differs")
    lines.append(line)

    # Cell area, in um2
    line = Line("(cell)", "", "area", "um2")
    rule = find_rule(rules, "*", "(cell)", "area", corner)
    if rule:
        line.rule, line.bound = rule, rule.bound
    areas = [side.cell.attribute("area") for side in (released, new)]
    if None in areas:
        line.problems.append("area " + " became ".join(str(area) for area in areas))
    else:
        line.note(number(areas[1], "cell area") - number(areas[0], "cell area"), "area")
    lines.append(line)

    # Pins present on one side only
    for name in sorted(set(released.pins) ^ set(new.pins), key=natural):
        side = "released" if name in released.pins else "new"
        direction = (released.directions if name in released.pins else new.directions)[name]
        line = Line(name, "", "pin", "")
        line.problems.append(f"{direction} pin only in the {side} model")
        lines.append(line)

    arc_lines = []
    for name in sorted(set(released.pins) & set(new.pins), key=natural):
        direction = released.directions[name]
        if new.directions[name] != direction:
            line = Line(name, "", "pin", "")
            line.problems.append(f"direction {direction} became {new.directions[name]}")
            lines.append(line)
            continue
        compare_pin(name, direction, released.pins[name], new.pins[name], released, new, corner, rules, lines)

        # Arcs of the pin
        old_arcs, new_arcs = released.arcs[name], new.arcs[name]
        for key in sorted(set(old_arcs) | set(new_arcs)):
            line = Line(name, key[0], arc_label(key), "ps")
            line.arc = True
            rule = find_rule(rules, direction, name, key[1], corner)
            if rule:
                line.rule, line.bound = rule, rule.bound
            if key not in old_arcs or key not in new_arcs:
                line.problems.append(f"arc only in the {'new' if key in new_arcs else 'released'} model")
            else:
                old_tables, new_tables = old_arcs[key], new_arcs[key]
                for table in sorted(set(old_tables) | set(new_tables)):
                    if table not in old_tables or table not in new_tables:
                        line.problems.append(f"{table} only in the {'new' if table in new_tables else 'released'} model")
                    else:
                        compare_table(table, old_tables[table], new_tables[table], line)
            arc_lines.append((direction, key, line))
            lines.append(line)
    return lines, arc_lines


def corner_of(model):
    match = re.search(r"_(ss|tt|ff)$", model.library.name(), re.I)
    return match.group(1).upper() if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released", help="released Liberty of the top")
    parser.add_argument("new", help="new Liberty of the top, same corner")
    parser.add_argument("--bounds", required=True, help="bounds on the differences")
    parser.add_argument("--corner", choices=CORNERS + tuple(c.lower() for c in CORNERS),
                        help="corner of both files, else taken from the library names")
    parser.add_argument("--report", help="write the whole report here and print only its failures and summary")
    args = parser.parse_args()

    try:
        rules = read_bounds(args.bounds)
        released = Model(args.released)
        new = Model(args.new)
        corners = {corner_of(released), corner_of(new)} - {None}
        corner = args.corner.upper() if args.corner else None
        if len(corners) > 1:
            raise ReadError(f"the library names give different corners ({', '.join(sorted(corners))})")
        if corner is None:
            if not corners:
                raise ReadError("the corner is not given and the library names do not give one")
            corner = corners.pop()
        elif corners - {corner}:
            raise ReadError(f"the library names give corner {', '.join(sorted(corners))}, not {corner}")
        lines, arc_lines = compare_models(released, new, corner, rules)
    except ReadError as error:
        print(f"FAIL compare_liberty: {error}")
        return 2

    header = (f"compare_liberty {corner}: released {args.released} against new {args.new}, "
              f"bounds {args.bounds}")
    columns = (f"{'port':24} {'related':8} {'arc or pin figure':30} {'difference':>10} {'':2} "
               f"{'bound':>7}  verdict")
    body = [line.text() for line in lines]

    # Largest AXI4-Lite input changes
    notes = []
    for kind in ("hold", "setup"):
        largest = None
        for direction, key, line in arc_lines:
            if (direction == "input" and key[1].startswith(kind)
                    and star_pattern(NOTE_PORTS).fullmatch(line.port)
                    and (largest is None or abs(line.difference) > abs(largest.difference))):
                largest = line
        if largest is None:
            notes.append(f"NOTE no {NOTE_PORTS} input has a {kind} arc at {corner}")
        else:
            notes.append(f"NOTE largest {NOTE_PORTS} input {kind} change at {corner}: {largest.difference:+.3f} ps "
                         f"({largest.port} {largest.figure}, {largest.where or 'no change'})")
    for rule in rules:
        if not rule.used and rule.corner in ("*", corner):
            notes.append(f"NOTE line {rule.line} of the bounds matches nothing at {corner}")

    arc_verdicts = [line.verdict() for _, _, line in arc_lines]
    pin_verdicts = [line.verdict() for line in lines if not line.arc]
    arc_failures = arc_verdicts.count("FAIL")
    pin_failures = pin_verdicts.count("FAIL")
    summary = (f"SUMMARY {corner}: {len(arc_verdicts)} arcs, {arc_verdicts.count('ok')} ok, "
               f"{arc_verdicts.count('changed within bound')} changed within bound, {arc_failures} FAIL; "
               f"{len(released.pins)} and {len(new.pins)} pins, {len(pin_verdicts)} pin and library figures, "
               f"{pin_verdicts.count('ok')} ok, {pin_verdicts.count('changed within bound')} changed within bound, "
               f"{pin_failures} FAIL")
    if arc_failures or pin_failures:
        verdict = f"FAIL compare_liberty: {arc_failures} {'arc over its bound' if arc_failures == 1 else 'arcs over their bounds'}"
        if pin_failures:
            verdict += f", and {pin_failures} pin or library figure{'' if pin_failures == 1 else 's'}"
    else:
        verdict = (f"PASS compare_liberty: {len(arc_verdicts)} arcs of {corner} within their bounds, "
                   f"{arc_verdicts.count('changed within bound')} of them changed")

    if args.report:
        try:
            with open(args.report, "w", encoding="utf-8") as handle:
                handle.write("\n".join([header, columns] + body + notes + [summary, verdict]) + "\n")
        except OSError as error:
            print(f"FAIL compare_liberty: {args.report} cannot be written ({error})")
            return 2
        shown = [line.text() for line in lines if line.verdict() == "FAIL"]
        print("\n".join([header] + ([columns] if shown else []) + shown + notes + [summary, verdict]))
    else:
        print("\n".join([header, columns] + body + notes + [summary, verdict]))
    return 1 if arc_failures or pin_failures else 0


if __name__ == "__main__":
    sys.exit(main())
