#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT_PCT = 32.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

NETLIST_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def netlist_cells(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return [match.group(1) for match in NETLIST_INSTANCE.finditer(text) if match.group(1) not in KEYWORDS]


def def_cells(text):
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise ValueError("no COMPONENTS section")
    declared = int(text[start:].split()[1])
    cells = [match.group(2) for match in DEF_COMPONENT.finditer(text[start:end])]
    if len(cells) != declared:
        raise ValueError(f"read {len(cells)} of {declared} components")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v) or placed DEF (.def)")
    parser.add_argument("--macro", nargs="*", default=["fakeregfile_64x64"])
    args = parser.parse_args()

    try:
        text = Path(args.design).read_text()
        cells = def_cells(text) if args.design.endswith(".def") else netlist_cells(text)
    except (OSError, ValueError, IndexError) as error:
        print(f"vt share FAIL: can't read {args.design}: {error}")
        return 1

    counts = Counter()
    left_out = Counter()
    unknown = Counter()
    for cell in cells:
        match = KIT_CELL.match(cell)
        if cell in args.macro:
            left_out["macro"] += 1
        elif match and PHYSICAL.match(match.group(1)):
            left_out["fill or tap"] += 1
        elif match:
            counts[FLAVOURS[match.group(2)]] += 1
        else:
            unknown[cell] += 1

    if unknown:
        print(f"vt share FAIL: cells of no known flavour in {args.design}: {', '.join(sorted(unknown)[:5])}")
        return 1
    total = sum(counts.values())
    if total == 0:
        print(f"vt share FAIL: no standard cells in {args.design}")
        return 1

    for flavour in FLAVOURS.values():
        print(f"{flavour:<5} {counts[flavour]:>7} {100.0 * counts[flavour] / total:6.1f} %")
    print(f"left out: {', '.join(f'{count} {kind}' for kind, count in sorted(left_out.items())) or 'nothing'}")

    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= SLVT_LIMIT_PCT else "FAIL"
    print(f"vt share {verdict}: SLVT {share:.1f} % of {total} cells, limit {SLVT_LIMIT_PCT:.0f} % ({args.design})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
