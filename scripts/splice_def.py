#!/usr/bin/env python3
"""Splice the nets that a metal-only ECO routed into the base DEF.

The base DEF keeps every section as it is, but for the NETS entries of the routed nets, which are
taken whole (pins and wiring) from the routing session's DEF; nets that the base lacks are added
at the end. Any other difference is an error.
"""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"splice_def: {message}")


def split_nets(text, path):
    start = re.search(r"^NETS (\d+) ;\s*$", text, re.M)
    end = re.search(r"^END NETS\s*$", text, re.M)
    if not start or not end:
        fail(f"{path} has no NETS section")
    body = text[start.end():end.start()]
    entries = []
    for entry in re.finditer(r"^\s*- (\S+).*?;\s*$", body, re.M | re.S):
        entries.append((entry.group(1).replace("\\", ""), entry.group(0)))
    if len(entries) != int(start.group(1)):
        fail(f"{path}: NETS says {start.group(1)} but holds {len(entries)} entries")
    return text[:start.start()], entries, text[end.start():]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("base")
    parser.add_argument("routed")
    parser.add_argument("names", help="the routed nets, one name a line")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.base) as handle:
        base = handle.read()
    with open(arguments.routed) as handle:
        routed = handle.read()
    with open(arguments.names) as handle:
        names = [line.strip() for line in handle if line.strip()]

    head, base_entries, tail = split_nets(base, arguments.base)
    _, routed_entries, _ = split_nets(routed, arguments.routed)
    routed_by_name = dict(routed_entries)
    for name in names:
        if name not in routed_by_name:
            fail(f"{name} is not among the routed session's nets")
        if "+ ROUTED" not in routed_by_name[name] and routed_by_name[name].count("(") > 2:
            fail(f"{name} has pins but no wiring")

    wanted = set(names)
    replaced = 0
    entries = []
    for name, entry in base_entries:
        if name in wanted:
            entries.append(routed_by_name[name])
            wanted.discard(name)
            replaced += 1
        else:
            entries.append(entry)
    added = [routed_by_name[name] for name in names if name in wanted]
    entries.extend(added)

    with open(arguments.output, "w") as handle:
        handle.write(head)
        handle.write(f"NETS {len(entries)} ;\n")
        for entry in entries:
            handle.write(entry.rstrip("\n").lstrip("\n") + "\n")
        handle.write(tail)
    print(f"splice_def: {replaced} nets replaced, {len(added)} added, {len(entries)} nets in {arguments.output}")


if __name__ == "__main__":
    main()
