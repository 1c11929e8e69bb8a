#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' layouts merged in."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The LEF paths are given whole, because the technology file names them
    # relative to the DEF's folder and the vias vanish when they miss.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"def2gds: no cell {args.top} in {args.def_file}")

    # cell names that some layout provides
    provided = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        provided.update(cell.name for cell in library.each_cell())

    # The DEF reader filled each cell with its LEF abstract. Those with a
    # layout are emptied so that the GDS fills them, the rest stay as they are.
    black_boxes = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
            continue
        if cell.name in provided:
            cell.clear()
        else:
            black_boxes.append(cell.name)

    for path in args.gds:
        layout.read(path)

    # Only the top and what it calls are written, so the cells of the kit
    # that the design does not use stay out.
    output = db.Layout()
    output.dbu = layout.dbu
    output_top = output.create_cell(args.top)
    output_top.copy_tree(layout.cell(args.top))

    empty = [cell.name for cell in output.each_cell() if cell.is_empty() and cell.name != args.top]
    for name in sorted(black_boxes):
        print(f"def2gds: {name} has no layout and stays a black box (LEF outline and pins)")
    if empty:
        sys.exit("def2gds: empty cells " + " ".join(sorted(empty)))

    output.write(args.out)
    print(f"def2gds: {args.out}, {sum(1 for _ in output.each_cell())} cells")


if __name__ == "__main__":
    main()
