#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import sram_feed  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--sized-mw", type=float, default=sram_feed.SIZED_MW)
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

boxes = sram_feed.sram_boxes(args.def_path, sram_feed.macro_size(args.lef))
name = sorted(boxes)[0]
x0, y0, x1, y1 = boxes[name]
overload = 2 * args.sized_mw * 1e-3 / sram_feed.SUPPLY_V / sram_feed.SIZED_VIAS
changed = 0
with open(args.source) as source, open(args.target, "w", newline="") as target:
    writer = csv.writer(target)
    for row in csv.reader(source):
        if len(row) >= 7 and {row[0].strip(), row[3].strip()} == sram_feed.FEED_LAYERS:
            x, y = float(row[1]), float(row[2])
            if x0 <= x <= x1 and y0 <= y <= y1:
                row[6] = f"{overload:.6e}"
                changed += 1
        writer.writerow(row)
print(f"{changed} feed vias of {name} set to {overload * 1e3:.3f} mA")
