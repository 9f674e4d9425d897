#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

MACRO = "fakeregfile_64x64"
# The macro grid was sized for 6.4 mW per SRAM (Liberty clock-pin energy at 937.5 MHz plus the
# specification's 1.2 mW) at the typical 0.7 V, over 72 vias a net. A faster grade names its own
# power per SRAM.
SIZED_MW = 6.4
SUPPLY_V = 0.7
SIZED_VIAS = 72
FEED_LAYERS = {"M4", "M5"}


def macro_size(lef_path):
    text = Path(lef_path).read_text()
    match = re.search(rf"MACRO\s+{MACRO}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise ValueError(f"{lef_path} gives no size for {MACRO}")
    return float(match.group(1)), float(match.group(2))


def sram_boxes(def_path, size):
    units, boxes = None, {}
    pattern = re.compile(rf"^\s*-\s+(\S+)\s+{MACRO}\s.*\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = pattern.match(line)
            if match:
                name, x, y, orient = match.groups()
                width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
                x0, y0 = int(x) / units, int(y) / units
                boxes[name.replace("\\", "")] = (x0, y0, x0 + width, y0 + height)
    return boxes


def feed_vias(current_path, boxes):
    vias = {name: [] for name in boxes}
    with open(current_path) as stream:
        for row in csv.reader(stream):
            if len(row) < 7 or {row[0].strip(), row[3].strip()} != FEED_LAYERS:
                continue
            x, y, amps = float(row[1]), float(row[2]), abs(float(row[6]))
            for name, (x0, y0, x1, y1) in boxes.items():
                if x0 <= x <= x1 and y0 <= y <= y1:
                    vias[name].append(amps)
                    break
    return vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="the SRAM's LEF")
    parser.add_argument("--sized-mw", type=float, default=SIZED_MW, help="power per SRAM that the feed must carry")
    parser.add_argument("currents", nargs="+", help="segment currents of one supply net each (NET.current.csv)")
    args = parser.parse_args()

    sized_amps = args.sized_mw * 1e-3 / SUPPLY_V
    share = sized_amps / SIZED_VIAS
    boxes = sram_boxes(args.def_path, macro_size(args.lef))
    if not boxes:
        raise ValueError(f"{args.def_path} places no {MACRO}")
    faults = 0
    print(f"sized for {args.sized_mw:.1f} mW, {sized_amps * 1e3:.1f} mA per SRAM over {SIZED_VIAS} vias a net,"
          f" {share * 1e3:.3f} mA per via")
    for current_path in args.currents:
        net = Path(current_path).name.split(".")[0]
        for name, currents in sorted(feed_vias(current_path, boxes).items()):
            total = sum(currents)
            mean = total / len(currents) if currents else 0.0
            peak = max(currents, default=0.0)
            label = f"{net} {name}: {len(currents)} vias, {total * 1e3:.2f} mA, {mean * 1e3:.3f} mA mean, {peak * 1e3:.3f} mA most"
            if len(currents) < SIZED_VIAS or mean > share:
                print(f"FAIL {label}")
                faults += 1
            else:
                print(f"ok   {label}")
    if faults:
        print(f"SRAM FEED FAIL: {faults} feeds carry more per via than the grid was sized for, or have fewer vias")
        sys.exit(1)
    print("SRAM FEED PASS")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, IndexError, KeyError, TypeError) as error:
        print(f"SRAM FEED FAIL: cannot run ({type(error).__name__}: {error})")
        sys.exit(2)
