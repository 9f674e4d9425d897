#!/usr/bin/env python3
"""Write the design description of a speed grade: design.json with the core clock's period and
target set to the grade's, and the source paths optionally moved under a folder."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == args.clock]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {args.source} has {len(clocks)} clocks on port {args.clock}, not one")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"wrote {args.output}: {args.clock} at {args.period_ns} ns")


if __name__ == "__main__":
    main()
