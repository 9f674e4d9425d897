#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
MACRO = re.compile(r"^\s*MACRO\s+(\S+)")
PIN = re.compile(r"^\s*PIN\s+(\S+)")
DIRECTION = re.compile(r"^\s*DIRECTION\s+(\w+)")
BLOCK = re.compile(r"^\s*CLASS\s+BLOCK\b")


def read_directions(lefs):
    directions = defaultdict(dict)
    boundaries = set()
    for path in lefs:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                found = MACRO.match(line)
                if found:
                    master, pin = found.group(1), None
                    continue
                if master and pin is None and BLOCK.match(line):
                    boundaries.add(master)
                    continue
                found = PIN.match(line)
                if found and master:
                    pin = found.group(1)
                    if pin in ("CLK", "GCLK"):
                        boundaries.add(master)
                    continue
                found = DIRECTION.match(line)
                if found and master and pin:
                    directions[master][pin] = found.group(1)
    return directions, boundaries


def read_netlist(path):
    cells = {}
    with open(path) as handle:
        text = handle.read()
    body = text.split(");", 1)[1]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "endmodule", "assign")):
            if statement.startswith("assign"):
                sys.exit(f"eco_patch: assignments are not handled: {statement[:80]}")
            continue
        found = INSTANCE.match(statement + ";")
        if not found:
            sys.exit(f"eco_patch: unparsed statement: {statement[:80]}")
        master, name, pins = found.groups()
        cells[name.lstrip("\\")] = (master, dict(CONNECTION.findall(pins)))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized netlist of the new revision")
    parser.add_argument("patch", help="patch table to write")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--load", nargs="+", required=True, help="instance/pin whose driving cone is copied")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--max-gates", type=int, default=120)
    args = parser.parse_args()

    directions, boundaries = read_directions(args.lef)
    cells = read_netlist(args.netlist)

    # NET DRIVERS
    driver = {}
    for name, (master, pins) in cells.items():
        if master not in directions:
            sys.exit(f"eco_patch: no LEF for {master}")
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                driver[net] = (name, pin)

    # CONE TO REGISTERS
    gates = []
    leaves = {}
    seen = set()
    roots = []
    for load in args.load:
        instance, pin = load.rsplit("/", 1)
        if instance not in cells:
            sys.exit(f"eco_patch: {instance} is not in {args.netlist}")
        net = cells[instance][1][pin]
        roots.append((instance, pin, net))
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in driver:
                sys.exit(f"eco_patch: {net} in the cone has no driving cell (a port or constant)")
            name, pin = driver[net]
            master, pins = cells[name]
            if master in boundaries:
                leaves[net] = (name, pin, master)
                continue
            if name in gates:
                continue
            gates.append(name)
            for input_pin, input_net in pins.items():
                if directions[master].get(input_pin) == "INPUT":
                    stack.append(input_net)
    if len(gates) > args.max_gates:
        sys.exit(f"eco_patch: the cone holds {len(gates)} gates, more than {args.max_gates}")

    # PATCH TABLE
    # Gates and nets take new names, registers keep theirs, and each root load is moved last.
    gate_names = {name: f"{args.prefix}_gate_{index}" for index, name in enumerate(sorted(gates))}
    net_names = {}
    for name in sorted(gates):
        master, pins = cells[name]
        for pin, net in sorted(pins.items()):
            if directions[master].get(pin) == "OUTPUT":
                net_names[net] = f"{args.prefix}_net_{len(net_names)}"
    lines = []
    for name in sorted(gates):
        lines.append(f"cell {{{gate_names[name]}}} {cells[name][0]}")
    for name in sorted(gates):
        master, pins = cells[name]
        for pin, net in sorted(pins.items()):
            if net in net_names:
                lines.append(f"net {{{gate_names[name]}}} {pin} {net_names[net]}")
            elif net in leaves:
                register, register_pin, register_master = leaves[net]
                lines.append(f"register {{{gate_names[name]}}} {pin} {{{register}}} {register_pin}")
            else:
                sys.exit(f"eco_patch: {name}/{pin} reaches neither a copied gate nor a register")
    for instance, pin, net in roots:
        if net not in net_names:
            sys.exit(f"eco_patch: {instance}/{pin} is driven straight from a register")
        lines.append(f"move {{{instance}}} {pin} {net_names[net]}")
    with open(args.patch, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    masters = defaultdict(int)
    for name in gates:
        masters[cells[name][0]] += 1
    print(f"cone: {len(gates)} gates, {len(leaves)} register outputs, {len(roots)} loads moved")
    for master, count in sorted(masters.items()):
        print(f"  {count:3d} {master}")
    for net, (register, pin, master) in sorted(leaves.items(), key=lambda item: item[1]):
        print(f"  from {register}/{pin}")


if __name__ == "__main__":
    main()
