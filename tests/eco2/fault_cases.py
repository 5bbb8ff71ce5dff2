#!/usr/bin/env python3
"""Bad ECO'd DEFs for the fault case of the ECO 2 target check, one edit each."""

import sys
from pathlib import Path

NEW_VIA = "via4_5_264_82_2_1_250_58"
OLD_VIA = "via4_5_216_96_2_1_250_58"
RAIL_VIA = "via4_5_216_32_1_1_250_58"


def in_special_nets(text, old, new):
    start = text.index("\nSPECIALNETS ")
    at = text.index(old, start)
    return text[:at] + new + text[at + len(old):]


def moved_cell(text):
    at = text.index("+ PLACED ( ", text.index("\nCOMPONENTS "))
    end = text.index(" ", at + len("+ PLACED ( "))
    x = int(text[at + len("+ PLACED ( "):end])
    return text[:at + len("+ PLACED ( ")] + str(x + 54) + text[end:]


released, eco, folder = Path(sys.argv[1]).read_text(), Path(sys.argv[2]).read_text(), Path(sys.argv[3])
folder.mkdir(parents=True, exist_ok=True)
cases = {
    "unchanged": released,
    "via_left": in_special_nets(eco, NEW_VIA, OLD_VIA),
    "rail_via": in_special_nets(eco, RAIL_VIA, NEW_VIA),
    "cell_moved": moved_cell(eco),
    "tall_m4": eco.replace(f"{NEW_VIA} + VIARULE M5_M4widePWR0p864 + CUTSIZE 216 24  + LAYERS M4 V4 M5  + CUTSPACING 34 34  + ENCLOSURE 24 0 0 0",
                           f"{NEW_VIA} + VIARULE M5_M4widePWR0p864 + CUTSIZE 216 24  + LAYERS M4 V4 M5  + CUTSPACING 34 34  + ENCLOSURE 0 7 0 0"),
}
for name, text in cases.items():
    if text == eco and name != "unchanged":
        sys.exit(f"the {name} case left the DEF unchanged")
    (folder / f"{name}.def").write_text(text)
