#!/usr/bin/env python3
"""List ECO 1's cells for a run record: pin, cell, master and place, then the hold report."""
import re
import sys

level, run = sys.argv[1], sys.argv[2]
folder = f"build/{level}"
places = {}
scale = 1000.0
with open(f"{folder}/final/gsch_top.def") as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        found = re.match(r"\s*- (eco1_hold\d+) (\S+) .*PLACED \( (-?\d+) (-?\d+) \)", line)
        if found:
            places[found.group(1)] = (found.group(2), int(found.group(3)) / scale, int(found.group(4)) / scale)

print(f"ECO 1 on {level} in run {run}: the ECO lines of {folder}/eco.log, each cell's place from "
      f"{folder}/final/gsch_top.def (um, lower left), and {folder}/eco/gsch_top.eco1.rpt, the hold of each "
      "pin at FF after routing (before and after: with 40 ps more hold required; at_delay_0: with the "
      "interface's minimum input delay of 0). Written by tests/eco/eco1_list.py.")
with open(f"{folder}/eco.log") as handle:
    for line in handle:
        found = re.match(r"ECO1: (\S+)\s+\S+ ->\s+\S+ ps\s+(eco1_hold\d+) (\S+)", line)
        if found:
            pin, cell, master = found.groups()
            placed_master, x, y = places[cell]
            if placed_master != master:
                sys.exit(f"{cell} is {placed_master} in the DEF and {master} in the log")
            print(f"{pin:<48} {cell:<14} {master:<22} {x:8.3f} {y:8.3f}")
print()
with open(f"{folder}/eco/gsch_top.eco1.rpt") as handle:
    sys.stdout.write(handle.read())
