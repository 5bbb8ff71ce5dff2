#!/usr/bin/env python3
"""Bad ECO'd DEFs for the fault case of the ECO 2 target check, one edit each."""

import sys
from pathlib import Path

GRID_VIA = "via4_5_216_96_2_1_250_58 + VIARULE M5_M4widePWR0p864 + CUTSIZE 216 24  + LAYERS M4 V4 M5  + CUTSPACING 34 34  + ENCLOSURE "
RAIL_VIA = "via4_5_216_32_1_1_250_58 + VIARULE M5_M4widePWR0p864 + CUTSIZE 216 24  + LAYERS M4 V4 M5  + CUTSPACING 34 34  + ENCLOSURE 0 0 0 0"


def replaced(text, old, new):
    if old not in text:
        sys.exit(f"'{old}' is not in the ECO'd DEF")
    return text.replace(old, new, 1)


def moved_cell(text):
    at = text.index("+ PLACED ( ", text.index("\nCOMPONENTS ")) + len("+ PLACED ( ")
    end = text.index(" ", at)
    return text[:at] + str(int(text[at:end]) + 54) + text[end:]


def moved_via(text):
    at = text.index("+ SHAPE STRIPE ( ", text.index("\nSPECIALNETS ")) + len("+ SHAPE STRIPE ( ")
    end = text.index(" ", at)
    return text[:at] + str(int(text[at:end]) + 5400) + text[end:]


released, eco, folder = Path(sys.argv[1]).read_text(), Path(sys.argv[2]).read_text(), Path(sys.argv[3])
folder.mkdir(parents=True, exist_ok=True)
cases = {
    "unchanged": released,
    "rail_via": replaced(eco, RAIL_VIA, RAIL_VIA.replace("ENCLOSURE 0 0 0 0", "ENCLOSURE 24 0 0 0")),
    "cell_moved": moved_cell(eco),
    "via_moved": moved_via(eco),
    "tall_m4": replaced(eco, GRID_VIA + "24 0 0 0", GRID_VIA + "24 7 0 0"),
    "past_pin": replaced(eco, GRID_VIA + "24 0 0 0", GRID_VIA + "24 19 0 0"),
    "cuts_moved": replaced(eco, "CUTSPACING 34 34  + ENCLOSURE 24 0 0 0", "CUTSPACING 34 10  + ENCLOSURE 24 0 0 0"),
}
for name, text in cases.items():
    if text == eco:
        sys.exit(f"the {name} case left the DEF unchanged")
    (folder / f"{name}.def").write_text(text)
