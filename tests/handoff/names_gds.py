"""Structures that the base's and the grade's top GDS both define, compared shape by shape."""

import argparse
import collections
import os
import sys

import klayout.db as db

DIFFERENCES = [
    "bbox_differs", "per_layer_bbox_differs",
    "instance_in_a_only", "instance_in_b_only",
    "box_in_a_only", "box_in_b_only",
    "polygon_in_a_only", "polygon_in_b_only",
    "path_in_a_only", "path_in_b_only",
    "text_in_a_only", "text_in_b_only",
    "edge_in_a_only", "edge_in_b_only",
    "edge_pair_in_a_only", "edge_pair_in_b_only",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the base's top GDS")
    parser.add_argument("--grade", required=True, help="the grade's top GDS")
    parser.add_argument("--label", required=True, help="the grade's name in the report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.label == "base":
        sys.exit("names_gds: the grade's label must differ from base")
    missing = [name for name in (args.base, args.grade) if not os.path.isfile(name)]
    if missing:
        sys.exit(f"names_gds: missing input {', '.join(missing)}")

    lines = []
    layouts = {}
    for label, name in (("base", args.base), (args.label, args.grade)):
        layout = db.Layout()
        layout.read(name)
        layouts[label] = layout
        lines.append(f"layout {label} {name} structures {layout.cells()}")
    base, grade = layouts["base"], layouts[args.label]
    if base.dbu != grade.dbu:
        sys.exit(f"names_gds: database units differ, {base.dbu} against {grade.dbu}")

    # Each file is read into a layout of its own, so that a structure name
    # that both define keeps both definitions. LayoutDiff then pairs the
    # structures by name, and pairs instances by their child's name and
    # transformation. Missing layers count as empty, so that a layer that
    # one file lacks shows as differing shapes in each structure that has it.
    diff = db.LayoutDiff()
    current = [None]
    differences = collections.defaultdict(collections.Counter)
    paired = []
    only = collections.Counter()
    errors = []

    # KLayout turns an exception in an event into a printed warning, and
    # passes an event as many arguments as its handler names, so every
    # handler names them all and records its own failure.
    def begin_cell(cell_a, cell_b):
        try:
            if cell_b.name != cell_a.name:
                raise ValueError(f"paired {cell_a.name} with {cell_b.name}")
            current[0] = cell_a.name
            paired.append(cell_a.name)
        except Exception as error:
            errors.append(repr(error))

    def end_cell():
        current[0] = None

    def count(kind):
        def handler(first, second):
            if current[0] is None:
                errors.append(f"{kind} outside a structure")
            else:
                differences[current[0]][kind] += 1
        return handler

    diff.on_begin_cell(begin_cell)
    diff.on_end_cell(end_cell)
    for kind in DIFFERENCES:
        getattr(diff, "on_" + kind)(count(kind))
    diff.on_cell_in_a_only(lambda cell: only.update(["base"]))
    diff.on_cell_in_b_only(lambda cell: only.update([args.label]))

    equal = diff.compare(base, grade, db.LayoutDiff.Verbose | db.LayoutDiff.DontSummarizeMissingLayers)

    common = sorted({cell.name for cell in base.each_cell()} & {cell.name for cell in grade.each_cell()})
    for error in errors[:10]:
        lines.append(f"error {error}")
    if len(errors) > 10:
        lines.append(f"error {len(errors) - 10} more errors")
    if sorted(paired) != common:
        lines.append(f"error the comparison paired {len(paired)} structures of the {len(common)} names in both")
    if equal != (not differences and not only):
        lines.append(f"error the comparison gave {equal}, against {len(differences)} differing structures")

    for name in common:
        if name in differences:
            detail = ", ".join(f"{kind} {number}" for kind, number in sorted(differences[name].items()))
            lines.append(f"differ {name} {detail}")
        else:
            lines.append(f"same {name}")
    lines.append(f"summary common {len(common)} same {len(common) - len(differences)} differ {len(differences)} "
                 f"base_only {only['base']} grade_only {only[args.label]}")
    lines.append("end")

    with open(args.out + ".new", "w") as report:
        report.write("\n".join(lines) + "\n")
    os.replace(args.out + ".new", args.out)
    print(f"names_gds: {len(common)} structures in both, {len(differences)} differ, report {args.out}")


if __name__ == "__main__":
    main()
