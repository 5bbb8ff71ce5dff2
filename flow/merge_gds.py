"""Stream a routed DEF to GDS with the layouts of its cells and blocks."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="cell and block layouts")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's own LEF list counts from the DEF's folder, so every
    # LEF is named with its full path instead.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # Cells from LEF hold only their abstract, which the real layout replaces.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    # A block's layout holds the standard cells again, identical, so a later
    # file replaces a cell rather than adding to it.
    replacing = db.LoadLayoutOptions()
    replacing.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for name in args.gds:
        layout.read(name, replacing)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    faults = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"merge_gds: {cell.name} has no layout, as allowed")
            else:
                print(f"merge_gds: ERROR {cell.name} has no layout")
                faults += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"merge_gds: ERROR {cell.name} is placed nowhere")
            faults += 1
    if faults:
        sys.exit(f"merge_gds: {faults} faults, nothing written")

    saving = db.SaveLayoutOptions()
    saving.format = "GDS2"
    # No timestamps, so that a rebuild of the same layout gives the same
    # bytes and sign-off can match a partition's GDS to its own run.
    saving.gds2_write_timestamps = False
    merged.write(args.out, saving)
    print(f"merge_gds: wrote {args.out} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
