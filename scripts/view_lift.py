#!/usr/bin/env python3
"""Lift check tables of a timing view where its writer was optimistic.

The view writer leaves out paths through output-to-output arcs (flow/views.tcl, "Output-to-output
arcs"). The writing session times each port that such an arc reaches with and without those arcs
and lists, for each setup or hold check whose worst path passes one, how much later that path
arrives. This script adds that amount to every value of the check's table in the view, so that the
view asks as much of the port as the block needs:

    setup fall rcv_epoch[0] clk 7.930

A setup or hold value is a time that the port must keep before or after the clock edge, so a
larger value is the pessimistic side for both. Every listed check must be found exactly once, and
an unparsed line or a missing pin, clock or table stops the script without writing the view.
"""
import argparse
import re
import sys

LINE = re.compile(r"^(setup|hold) (rise|fall) (\S+) (\S+) ([0-9]+\.[0-9]+)$")
NUMBER = re.compile(r"-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?")


def fail(message):
    sys.exit(f"view_lift: {message}")


def read_lifts(path):
    lifts = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = LINE.match(line)
            if not match:
                fail(f"unparsed line {number} of {path}: {line}")
            check, edge, port, clock, value = match.groups()
            lifts.append((check, edge, port, clock, float(value)))
    return lifts


def block_end(text, open_brace):
    """Index just past the brace that closes the one at open_brace."""
    depth = 0
    index = open_brace
    while index < len(text):
        char = text[index]
        if char == '"':
            index = text.index('"', index + 1)
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    fail("unbalanced braces in the view")


def groups(text, start, end, head):
    """(start, brace, end) of each group 'head(...) {' directly inside text[start:end]."""
    pattern = re.compile(head + r"\s*\([^)]*\)\s*\{")
    found = []
    index = start
    while True:
        match = pattern.search(text, index, end)
        if not match:
            return found
        brace = match.end() - 1
        close = block_end(text, brace)
        found.append((match.start(), brace, close))
        index = close


def lift_values(block, amount):
    head, _, rest = block.partition("values")
    if not rest:
        fail("a table without values")
    opening = rest.index("(")
    closing = rest.index(")", opening)
    values = rest[opening:closing]
    shifted = NUMBER.sub(lambda match: f"{float(match.group()) + amount:.2f}".rstrip("0").rstrip("."),
                         values)
    return head + "values" + rest[:opening] + shifted + rest[closing:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("view", help="the view's Liberty, rewritten in place")
    parser.add_argument("lifts", help="the list that the writing session made")
    args = parser.parse_args()

    lifts = read_lifts(args.lifts)
    with open(args.view) as handle:
        text = handle.read()

    edits = []
    for check, edge, port, clock, amount in lifts:
        pins = [match for match in re.finditer(r'pin\s*\(\s*"?' + re.escape(port) + r'"?\s*\)\s*\{', text)]
        if len(pins) != 1:
            fail(f"{len(pins)} pins {port} in {args.view}")
        pin_start = pins[0].start()
        pin_end = block_end(text, pins[0].end() - 1)
        tables = []
        for start, brace, close in groups(text, pin_start + 1, pin_end, r"\btiming"):
            body = text[brace:close]
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', body)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
            if not related or not kind or related.group(1) != clock:
                continue
            if not kind.group(1).startswith(check + "_"):
                continue
            for table in groups(text, brace, close, rf"\b{edge}_constraint"):
                tables.append(table)
        if len(tables) != 1:
            fail(f"{len(tables)} {check} {edge}_constraint tables of {port} against {clock}")
        edits.append((tables[0], amount, f"{check} {edge} {port} {clock} +{amount:.3f} ps"))

    for (start, brace, close), amount, _ in sorted(edits, key=lambda edit: -edit[0][0]):
        text = text[:start] + lift_values(text[start:close], amount) + text[close:]

    if edits:
        library = re.search(r"library\s*\([^)]*\)\s*\{", text)
        if not library:
            fail(f"no library group in {args.view}")
        note = ["/* Check tables lifted by scripts/view_lift.py where the view writer left out",
                "   output-to-output arcs (flow/views.tcl):"]
        note += [f"   {label}" for _, _, label in edits]
        note[-1] += " */"
        text = text[:library.end()] + "\n" + "\n".join(note) + text[library.end():]

    with open(args.view, "w") as handle:
        handle.write(text)
    print(f"view_lift: {len(edits)} check tables lifted in {args.view}")


if __name__ == "__main__":
    main()
