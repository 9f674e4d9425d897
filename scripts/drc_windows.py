#!/usr/bin/env python3
"""Print the grid cells of the die that the DRC windows of sign-off runs cover."""
import argparse
import glob
import os
import sys

import klayout.db as db

# A window's GDS holds the cells that touch the window whole, so their device shapes stick out of
# it by up to a scan flop's width, while its routing is clipped at the window's edges across the
# wires' direction: the vertical layers M3, M5 and M7 at its left and right edges, the horizontal
# layers M4 and M6 at its bottom and top. M5 and M6 carry the supply straps over the whole die, so
# every window holds both. The window is then that box, and it must lie in one grid cell of the die
# boundary on 235/0, grown by the window's halo. A window over an SRAM holds few device shapes,
# whose centre can lie in the next cell, so they no longer place it.
VERTICAL_LAYERS = [(30, 0), (50, 0), (70, 0)]
HORIZONTAL_LAYERS = [(40, 0), (60, 0)]
BOUNDARY_LAYER = (235, 0)
HALO_UM = 1.0


def layers_box(layout, top, layers):
    shapes = db.Region()
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is not None:
            shapes += db.Region(top.begin_shapes_rec(index))
    return None if shapes.is_empty() else shapes.bbox().to_dtype(layout.dbu)


def window_cell(path, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = layers_box(layout, top, [BOUNDARY_LAYER])
    if die is None:
        sys.exit(f"{path}: no die boundary on {BOUNDARY_LAYER}")
    width = die.width() / columns
    height = die.height() / rows
    across = layers_box(layout, top, VERTICAL_LAYERS)
    along = layers_box(layout, top, HORIZONTAL_LAYERS)
    if across is None or along is None:
        sys.exit(f"{path}: no routing on {VERTICAL_LAYERS if across is None else HORIZONTAL_LAYERS}")
    box = db.DBox(across.left, along.bottom, across.right, along.top)
    column = int((box.center().x - die.left) // width)
    row = int((box.center().y - die.bottom) // height)
    cell = db.DBox(die.left + column * width, die.bottom + row * height,
                   die.left + (column + 1) * width, die.bottom + (row + 1) * height)
    if not box.inside(cell.enlarged(HALO_UM, HALO_UM)):
        sys.exit(f"{path}: window {box} lies beyond grid cell {column},{row} ({cell})")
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
