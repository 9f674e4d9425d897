#!/usr/bin/env python3
"""Write window GDS files, as sign-off's DRC cuts them, for the window placer's own test.

Each case is a folder of window*.gds on a 328.86 x 67.50 um die (the block's), with the die
boundary on 235/0, a vertical strap on M5 (50/0) and a horizontal one on M6 (60/0) clipped to the
window grown by 0.6 um, and the device shapes of one cell (1/0) that sticks out of the window.

  good      two windows, grid cells 3,2 and 18,4; the second one's device shapes lie in cell 17,4,
            as beside an SRAM, and must not place it
  twice     two windows on the same grid cell
  nodie     a window without the die boundary
  norouting a window without M3 to M7 routing
  wide      a window whose routing spans two grid cells
"""
import os
import sys

import klayout.db as db

DIE = (328.86, 67.50)
GRID = (33, 7)
HALO = 0.6


def window(path, column, row, device_dx=0.0, die=True, routing=True, span=1):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rat")
    width, height = DIE[0] / GRID[0], DIE[1] / GRID[1]
    left, bottom = column * width - HALO, row * height - HALO
    right, up = (column + span) * width + HALO, (row + 1) * height + HALO

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))

    if die:
        box((235, 0), 0, 0, DIE[0], DIE[1])
    if routing:
        box((50, 0), left, 0.0, left + 0.2, DIE[1])
        box((50, 0), right - 0.2, 0.0, right, DIE[1])
        box((60, 0), 0.0, bottom, DIE[0], bottom + 0.2)
        box((60, 0), 0.0, up - 0.2, DIE[0], up)
    # One cell's device shapes, 3.6 um wide, at the window's left edge plus device_dx.
    box((1, 0), left - 1.4 + device_dx, bottom + 0.1, left + 2.2 + device_dx, up - 0.1)
    layout.write(path)


def main():
    out = sys.argv[1]
    cases = {
        "good": [dict(column=3, row=2, device_dx=4.0), dict(column=18, row=4)],
        "twice": [dict(column=5, row=1), dict(column=5, row=1, device_dx=3.0)],
        "nodie": [dict(column=5, row=1, die=False)],
        "norouting": [dict(column=5, row=1, routing=False)],
        "wide": [dict(column=5, row=1, span=2)],
    }
    for name, windows in cases.items():
        folder = os.path.join(out, name)
        os.makedirs(folder, exist_ok=True)
        for number, arguments in enumerate(windows):
            window(os.path.join(folder, f"window{number}.gds"), **arguments)


if __name__ == "__main__":
    main()
