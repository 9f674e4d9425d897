#!/usr/bin/env python3
import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("output")
parser.add_argument("--fixed-time", action="store_true", help="header times as the merge writes them")
args = parser.parse_args()

layout = db.Layout()
cell = layout.create_cell("clock_time")
cell.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 270, 1080))

options = db.SaveLayoutOptions()
if args.fixed_time:
    options.gds2_write_timestamps = False
layout.write(args.output, options)
