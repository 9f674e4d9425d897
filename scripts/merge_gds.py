#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that have no layout")
    args = parser.parse_args()

    # The technology's own LEF list counts from the DEF's folder, so the LEFs are named here.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge: {args.def_file} has no cell {args.top}")

    # LEF views of the cells make way for their drawn layouts. Vias from the DEF stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty, orphans = [], []
    for cell in merged.each_cell():
        if cell.name == args.top:
            continue
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            empty.append(cell.name)
        if cell.parent_cells() == 0:
            orphans.append(cell.name)
    if empty or orphans:
        for name in empty:
            print(f"merge: cell {name} has no layout")
        for name in orphans:
            print(f"merge: cell {name} is placed nowhere")
        sys.exit(1)

    # Header times are written as zero, so that a rebuild from the same DEF gives the same bytes
    # and the hand-off's checksums can be reproduced. KLayout writes the clock's time otherwise.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    merged.write(args.output, save_options)
    print(f"merge: wrote {args.output} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
