#!/usr/bin/env python3
"""Give the spare flops that a metal-only patch took the names of the registers they replace.

For the equivalence check only: the copy of the layout netlist names each taken spare flop as the
synthesis of the patched RTL names its register, so the proof can pair them by name. The layout
keeps the spare names.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("synth")
    parser.add_argument("patch")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.synth) as handle:
        synth_names = re.findall(r"^\s*\w+\s+\\(\S+)\s*\(", handle.read(), re.M)
    with open(arguments.netlist) as handle:
        text = handle.read()
    pairs = []
    with open(arguments.patch) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] != "register":
                continue
            spare, register = fields[1], fields[2]
            matches = [name for name in synth_names if name.startswith(register + "$")]
            if len(matches) != 1:
                sys.exit(f"pair_registers: {register} has {len(matches)} registers in {arguments.synth}")
            pattern = re.compile(r"(^\s*\w+\s+)" + re.escape(spare) + r"(\s*\()", re.M)
            text, count = pattern.subn(lambda found: found.group(1) + "\\" + matches[0] + " " + found.group(2).lstrip(), text)
            if count != 1:
                sys.exit(f"pair_registers: {spare} is instantiated {count} times in {arguments.netlist}")
            pairs.append((spare, matches[0]))
    if not pairs:
        sys.exit(f"pair_registers: {arguments.patch} names no register")
    with open(arguments.output, "w") as handle:
        handle.write(text)
    for spare, name in pairs:
        print(f"pair_registers: {spare} is {name}")


if __name__ == "__main__":
    main()
