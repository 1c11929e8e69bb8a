#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' layouts merged in."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--black-box", default="", help="cells that may lack a layout (regular expression)")
    parser.add_argument("--outline-layer", default="235/0", help="layer/datatype that a black box keeps")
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
    # Every macro gets its LEF geometry, even one that names a FOREIGN
    # layout, so a black box has an outline.
    options.lefdef_config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"def2gds: no cell {args.top} in {args.def_file}")

    provided = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        provided.update(cell.name for cell in library.each_cell())

    # The DEF reader filled each cell with its LEF abstract. A cell with a
    # layout is emptied for the GDS to fill.
    black_boxes = []
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
            continue
        if cell.name in provided:
            cell.clear()
        elif args.black_box and re.fullmatch(args.black_box, cell.name):
            black_boxes.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        sys.exit("def2gds: no layout for " + " ".join(sorted(missing)))

    for path in args.gds:
        layout.read(path)

    # A black box keeps only its outline, as in the kit's own flow. Its LEF
    # pins and supply straps on M4 lie 24 nm apart, which the DRC deck would
    # count as a tip-to-tip spacing error of the block.
    outline = tuple(int(part) for part in args.outline_layer.split("/"))
    for name in black_boxes:
        cell = layout.cell(name)
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) != outline:
                cell.shapes(index).clear()

    # The top and what it calls go out, the rest of the kit's cells stay out.
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(args.top).copy_tree(top)

    for name in sorted(black_boxes):
        print(f"def2gds: {name} stays a black box")
    output.write(args.out)
    print(f"def2gds: wrote {args.out} with {output.cells()} cells")


if __name__ == "__main__":
    main()
