#!/usr/bin/env python3
"""Copy a timing view with the rise setup table of one input pin lowered by a fixed amount."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", default="rcv_valid")
    parser.add_argument("--shift-ps", type=float, default=-50.0)
    args = parser.parse_args()

    lines = open(args.source).read().split("\n")
    start = next((i for i, line in enumerate(lines) if line.strip() == f'pin("{args.pin}") {{'), None)
    if start is None:
        sys.exit(f"{args.source} has no pin {args.pin}")
    setup = next((i for i in range(start, len(lines)) if "timing_type : setup_rising;" in lines[i]), None)
    rise = next((i for i in range(setup or start, len(lines)) if "rise_constraint(" in lines[i]), None)
    if setup is None or rise is None:
        sys.exit(f"{args.pin} has no rise setup table")
    changed = 0
    index = rise + 1
    while True:
        line = lines[index]
        if "values(" not in line and not line.startswith(' "'):
            break
        lines[index] = re.sub(r"-?\d+(\.\d+)?", lambda match: f"{float(match.group(0)) + args.shift_ps:g}", line)
        changed += 1
        if line.rstrip().endswith(");"):
            break
        index += 1
    if changed == 0:
        sys.exit(f"{args.pin}: no values after its rise setup table")
    open(args.target, "w").write("\n".join(lines))
    print(f"{args.pin}: {changed} rows of the rise setup table moved by {args.shift_ps:+g} ps")


if __name__ == "__main__":
    main()
