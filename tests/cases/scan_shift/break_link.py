#!/usr/bin/env python3
import argparse
import re
import sys

# The flop in the middle of chain 3 takes its scan input from its own D net again, as before
# stitching, so the chain is cut there.
CHAIN = 3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain report of the flow")
    parser.add_argument("output")
    args = parser.parse_args()

    rows = [line.split(maxsplit=1) for line in open(args.chains) if line.strip()]
    members = [row[1].strip() for row in rows if row[0] == str(CHAIN)]
    if len(members) < 3:
        sys.exit(f"chain {CHAIN} has {len(members)} flops in {args.chains}")
    victim = members[len(members) // 2].replace("\\", "")

    text = open(args.netlist).read()
    start = re.search(r"\s\\?" + re.escape(victim) + r"\s*\(", text)
    if not start:
        sys.exit(f"{victim} is not in {args.netlist}")
    end = text.index(";", start.end())
    statement = text[start.end():end]
    data = re.search(r"\.D\(([^()]*)\)", statement)
    scan = re.search(r"\.SI\(([^()]*)\)", statement)
    if not data or not scan:
        sys.exit(f"{victim} has no D or SI connection")
    statement = statement[:scan.start(1)] + data.group(1) + statement[scan.end(1):]
    open(args.output, "w").write(text[:start.end()] + statement + text[end:])
    print(f"chain {CHAIN} cut at {victim}: SI takes {data.group(1).strip()} in place of {scan.group(1).strip()}")


if __name__ == "__main__":
    main()
