#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS and merge the cell layouts into it.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--cells", action="append", default=[], help="GDS of the cell library")
    parser.add_argument("--black-box", action="append", default=[], help="macro without layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # READER SETTINGS
    # The layer map and purposes come from the platform's technology. The LEF
    # files are given here with their full paths, because the reader takes
    # them relative to the DEF's folder and a miss only warns: a block then
    # comes in as a dummy of no size, and its flipped copies land a block
    # height off their places.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    missing = [path for path in args.lef if not os.path.isfile(path)]
    if missing:
        sys.exit("LEF files not found: " + ", ".join(missing))
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config

    # DEF
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # VIA CELLS
    # The reader makes a cell VIA_NAME for each via that the DEF uses, and a
    # block's GDS holds its own. The router names generated vias by their
    # cut array alone, so a block and its top can hold two different vias of
    # one name (VIA45_1_2_58_58 has an M5 pad of 126 nm in the slice and of
    # 120 nm, its strap's width, in the cluster), and the merge below would
    # join both pads into one cell. Each design's via cells carry its name.
    for cell in list(layout.each_cell()):
        if cell.name.startswith("VIA_"):
            cell.name = f"{args.top}_{cell.name}"

    # CELL LAYOUTS
    # Each library cell came from the DEF as an empty cell of its name, and
    # the library's GDS fills it. Cells that the design does not use are
    # dropped again.
    for gds in args.cells:
        layout.read(gds)
    for cell in list(layout.top_cells()):
        if cell.name != args.top:
            layout.delete_cell_rec(cell.cell_index())

    # Every instantiated cell must have shapes now, except the black boxes.
    empty = set()
    for index in top.each_child_cell():
        child = layout.cell(index)
        if child.bbox().empty() and child.name not in args.black_box:
            empty.add(child.name)
    if empty:
        sys.exit("cells without layout: " + ", ".join(sorted(empty)))

    layout.write(args.out)
    print(f"wrote {args.out}: {len(list(top.each_child_cell()))} cells, bbox {top.dbbox()}")


if __name__ == "__main__":
    main()
