#!/usr/bin/env python3
import argparse
import re
import sys

FLOP = re.compile(r"^(DFF|SDF)")
SLVT = re.compile(r"_SL$")


def cell_areas(lef_files):
    areas = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    areas[macro] = float(words[1]) * float(words[3])
    return areas


def instances(netlist):
    text = open(netlist).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    return [match.group(1) for match in pattern.finditer(text) if match.group(1) not in keywords]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro", default="fakeregfile_64x64")
    args = parser.parse_args()

    areas = cell_areas(args.lef)
    cells = instances(args.netlist)
    unknown = sorted({cell for cell in cells if cell not in areas})
    if unknown:
        sys.exit(f"cells without a LEF size: {' '.join(unknown[:10])}")

    standard = [cell for cell in cells if cell != args.macro]
    macros = len(cells) - len(standard)
    flops = sum(1 for cell in standard if FLOP.match(cell))
    slvt = sum(1 for cell in standard if SLVT.search(cell))
    cell_area = sum(areas[cell] for cell in standard)
    macro_area = sum(areas[cell] for cell in cells if cell == args.macro)

    print(f"standard cells   {len(standard)}")
    print(f"flip-flops       {flops}")
    print(f"macros           {macros}")
    print(f"cell area        {cell_area:.1f} um2")
    print(f"macro area       {macro_area:.1f} um2")
    print(f"SLVT share       {100.0 * slvt / max(len(standard), 1):.1f} %")


if __name__ == "__main__":
    main()
