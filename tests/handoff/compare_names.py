"""Verdict on the names that both grades' hand-off views define, from the timer sessions and the GDS report."""

import argparse
import collections
import os
import re
import sys

TIMER_KINDS = ("lef_macro", "liberty_cell", "verilog_module")
FILE_KINDS = ("lef", "liberty", "verilog")
CORNER_FREE = ("lef_macro", "verilog_module", "lef_library")


class Verdicts:
    def __init__(self):
        self.failures = []
        self.passes = []
        self.shared = []
        self.notes = []

    def fail(self, key, name, text):
        self.failures.append(f"FAIL {key} {name}: {text}")


def last_error(log):
    if not os.path.exists(log):
        return f"no log {log}"
    with open(log, errors="replace") as channel:
        errors = [line.strip() for line in channel if re.search(r"\bError\b|ERROR", line)]
    return errors[-1] if errors else f"no error in {log}"


def read_timer(corner, report, log, grade, levels, verdicts, results, libraries):
    if not os.path.exists(report):
        verdicts.fail("session", corner, f"no report {report} ({last_error(log)})")
        return
    with open(report) as channel:
        lines = channel.read().splitlines()
    if not lines or lines[0] != f"names {corner}" or lines[-1] != "end":
        verdicts.fail("session", corner, f"{report} does not run from 'names {corner}' to 'end'")
        return

    files = collections.defaultdict(list)
    counts = {}
    good = True
    for number, line in enumerate(lines[1:-1], start=2):
        words = line.split()
        kind = words[0] if words else ""
        if kind == "tool" and len(words) > 1:
            verdicts.notes.append((corner, line[5:]))
        elif kind == "read" and len(words) in (6, 8) and words[1] in FILE_KINDS and words[4] == "names" \
                and words[5].isdigit() and (len(words) == 6) == (words[1] != "lef"):
            files[(words[1], words[2])].append((words[3], int(words[5])))
        elif kind == "library" and len(words) == 3:
            libraries[words[1]].add(words[2])
        elif kind == "defined" and len(words) >= 4 and words[1] in TIMER_KINDS:
            pass
        elif kind in ("same", "differ") and len(words) == 5 and words[1] in TIMER_KINDS:
            key = words[1] if words[1] in CORNER_FREE else f"{words[1]}.{corner}"
            results[(key, words[2], words[3], words[4])].append((corner, kind))
        elif kind == "refused" and len(words) == 5 and words[1] == "lef_library":
            results[("lef_library", words[2], words[3], words[4])].append((corner, "refused"))
        elif kind == "disagree" and len(words) >= 3 and words[1] == "verilog_module":
            verdicts.fail("session", corner, f"router and headers disagree on module {words[2]}: {' '.join(words[3:])}")
            good = False
        elif kind == "count" and len(words) == 4 and words[1] in TIMER_KINDS and words[2].isdigit() and words[3].isdigit():
            counts[words[1]] = (int(words[2]), int(words[3]))
        else:
            verdicts.fail("session", corner, f"unparsed line {number} of {report}: {line}")
            good = False

    # Every level of each grade in each view, each file with names of its own
    for view in FILE_KINDS:
        for label in ("base", grade):
            read = files.get((view, label), [])
            if len(read) != len(levels):
                verdicts.fail("session", corner, f"{len(read)} {view} files of {label} read, not {len(levels)}")
                good = False
            for name, number in read:
                if number == 0:
                    verdicts.fail("session", corner, f"{name} defines no name")
                    good = False
    for kind in TIMER_KINDS:
        total, own = counts.get(kind, (0, 0))
        if total == 0 or own == 0:
            verdicts.fail("session", corner, f"{own} {kind} names from the hand-off, {total} in all")
            good = False
    if good:
        summary = ", ".join(f"{counts[kind][0]} {kind} names ({counts[kind][1]} from the hand-off)" for kind in TIMER_KINDS)
        verdicts.passes.append(f"PASS session {corner}: {sum(len(read) for read in files.values())} hand-off files read, {summary}")


def read_gds(report, grade, verdicts):
    if not os.path.exists(report):
        log = os.path.splitext(report)[0] + ".log"
        last = "no log"
        if os.path.exists(log):
            with open(log, errors="replace") as channel:
                text = channel.read().strip().splitlines()
            last = text[-1] if text else f"{log} is empty"
        verdicts.fail("gds", "report", f"no report {report} ({last})")
        return
    with open(report) as channel:
        lines = channel.read().splitlines()
    if len(lines) < 4 or lines[-1] != "end":
        verdicts.fail("gds", "report", f"{report} is cut short")
        return

    layouts = {}
    same = []
    differ = []
    summary = None
    for number, line in enumerate(lines[:-1], start=1):
        words = line.split()
        if len(words) == 5 and words[0] == "layout" and words[1] in ("base", grade) and words[3] == "structures" and words[4].isdigit():
            layouts[words[1]] = (words[2], int(words[4]))
        elif len(words) == 2 and words[0] == "same":
            same.append(words[1])
        elif len(words) >= 3 and words[0] == "differ":
            differ.append((words[1], " ".join(words[2:])))
        elif words and words[0] == "error":
            verdicts.fail("gds", "report", line[6:])
        elif re.fullmatch(r"summary common \d+ same \d+ differ \d+ base_only \d+ grade_only \d+", line):
            summary = [int(value) for value in words[2::2]]
        else:
            verdicts.fail("gds", "report", f"unparsed line {number} of {report}: {line}")

    if set(layouts) != {"base", grade} or min(count for file, count in layouts.values()) == 0:
        verdicts.fail("gds", "report", f"{report} lacks a layout or one has no structures")
        return
    if summary is None or summary[:3] != [len(same) + len(differ), len(same), len(differ)]:
        verdicts.fail("gds", "report", f"{report}: its summary does not count its lines")
        return
    base_file, grade_file = layouts["base"][0], layouts[grade][0]
    for name, detail in differ:
        verdicts.fail("gds_structure", name, f"{base_file} and {grade_file} differ ({detail})")
    for name in same:
        verdicts.shared.append(f"SHARED gds_structure {name}: equal in {base_file} and {grade_file}")
    verdicts.passes.append(f"PASS gds: {len(same) + len(differ)} structures in both, {len(same)} equal, "
                           f"{summary[3]} in the base alone, {summary[4]} in {grade} alone")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True, help="folder of timer.CORNER.rpt and .log")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--gds", required=True, help="report of names_gds.py")
    parser.add_argument("--label", required=True, help="the grade's name in the reports")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    verdicts = Verdicts()
    results = collections.defaultdict(list)
    libraries = collections.defaultdict(set)
    handoff_libraries = set()
    for corner in args.corners:
        lower = corner.lower()
        report = os.path.join(args.sessions, f"timer.{lower}.rpt")
        read_timer(corner, report, os.path.join(args.sessions, f"timer.{lower}.log"),
                   args.label, args.levels, verdicts, results, libraries)
        if os.path.exists(report):
            with open(report) as channel:
                handoff_libraries.update(line.split()[3] for line in channel
                                         if line.startswith("read liberty ") and len(line.split()) > 3)

    # LEF and netlists are read at every corner and must come out alike.
    for (key, name, first, second), verdicts_by_corner in sorted(results.items()):
        kinds = {kind for corner, kind in verdicts_by_corner}
        corners = " ".join(corner for corner, kind in verdicts_by_corner)
        expected = args.corners if key in CORNER_FREE else [key.split(".")[1]]
        if len(kinds) != 1 or sorted(corner for corner, kind in verdicts_by_corner) != sorted(expected):
            verdicts.fail("session", "corners", f"{key} {name} comes out {sorted(kinds)} at {corners}")
            continue
        kind = kinds.pop()
        if kind == "same":
            verdicts.shared.append(f"SHARED {key} {name}: equal in {first} and {second} ({corners})")
        elif kind == "differ":
            verdicts.fail(key, name, f"{first} and {second} differ ({corners})")
        else:
            verdicts.fail(key, name, f"the router read {first} and refused {second} as a second library of that name ({corners})")

    # A Liberty library name that two files share, hand-off files at any corner
    for name, files in sorted(libraries.items()):
        if len(files) > 1 and files & handoff_libraries:
            verdicts.fail("liberty_library", name, " and ".join(sorted(files)))

    read_gds(args.gds, args.label, verdicts)

    lines = verdicts.passes + verdicts.failures + verdicts.shared
    seen = set()
    for corner, note in verdicts.notes:
        if note not in seen:
            seen.add(note)
            lines.append(f"NOTE router at {corner}: {note}")
    names = {" ".join(line.split()[1:3]) for line in verdicts.failures}
    if verdicts.failures:
        lines.append(f"FAIL names {args.label}: {len(verdicts.failures)} failures on {len(names)} names")
    else:
        lines.append(f"PASS names {args.label}: {len(verdicts.shared)} names shared and equal, none differs or clashes")

    with open(args.out + ".new", "w") as channel:
        channel.write("\n".join(lines) + "\n")
    os.replace(args.out + ".new", args.out)
    sys.exit(1 if verdicts.failures else 0)


if __name__ == "__main__":
    main()
