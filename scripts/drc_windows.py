#!/usr/bin/env python3
"""Print the grid cells of the die that the DRC windows of sign-off runs cover."""
import argparse
import glob
import os
import sys

import klayout.db as db

# A window's GDS holds the cells that touch the window, whole, so their device shapes cover the
# window with a margin of up to a scan flop's width. The centre of those shapes then lies in the
# window's grid cell. The die boundary on 235/0 gives the grid.
CHECKED_LAYERS = [(1, 0), (2, 0), (13, 0)]
BOUNDARY_LAYER = (235, 0)
MARGIN_UM = 7.0


def window_cell(path, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boundary = db.Region(top.begin_shapes_rec(layout.layer(*BOUNDARY_LAYER)))
    if boundary.is_empty():
        sys.exit(f"{path}: no die boundary on {BOUNDARY_LAYER}")
    die = boundary.bbox().to_dtype(layout.dbu)
    width = die.width() / columns
    height = die.height() / rows
    shapes = db.Region()
    for number, datatype in CHECKED_LAYERS:
        shapes += db.Region(top.begin_shapes_rec(layout.layer(number, datatype)))
    if shapes.is_empty():
        sys.exit(f"{path}: no shapes on the device layers")
    box = shapes.bbox().to_dtype(layout.dbu)
    column = int((box.center().x - die.left) // width)
    row = int((box.center().y - die.bottom) // height)
    cell = db.DBox(die.left + column * width, die.bottom + row * height,
                   die.left + (column + 1) * width, die.bottom + (row + 1) * height)
    if not box.inside(cell.enlarged(MARGIN_UM, MARGIN_UM)):
        sys.exit(f"{path}: shapes span {box}, beyond grid cell {column},{row} ({cell})")
    return column, row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--grid", type=int, nargs=2, required=True, metavar=("COLUMNS", "ROWS"))
    arguments = parser.parse_args()
    columns, rows = arguments.grid
    union = set()
    for folder in arguments.folders:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not paths:
            sys.exit(f"{folder}: no window GDS")
        cells = {window_cell(path, columns, rows) for path in paths}
        if len(cells) != len(paths):
            sys.exit(f"{folder}: {len(paths)} windows fall on {len(cells)} grid cells")
        union |= cells
        listed = " ".join(f"{column},{row}" for column, row in sorted(cells))
        print(f"{folder}: {len(cells)} windows: {listed}")
    print(f"distinct windows: {len(union)} of {columns * rows} ({columns} x {rows})")
    missing = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in union]
    print(f"not judged: {len(missing)}: " + " ".join(f"{column},{row}" for column, row in missing))


if __name__ == "__main__":
    main()
