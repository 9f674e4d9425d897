#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

SUPPLY_USES = {"POWER", "GROUND"}
WIRE_STATUSES = {"COVER", "FIXED", "ROUTED", "SHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SHOWN_DIFFERENCES = 10
TOKEN = re.compile(r'"[^"]*"|\S+')


class CheckError(ValueError):
    pass


class Tokens:
    def __init__(self, items):
        self.items = items
        self.index = 0

    def peek(self, ahead=0):
        position = self.index + ahead
        return self.items[position][0] if position < len(self.items) else None

    def take(self):
        if self.index >= len(self.items):
            self.fail("statement ends early")
        token = self.items[self.index][0]
        self.index += 1
        return token

    def expect(self, token):
        found = self.take()
        if found != token:
            self.fail(f"expected '{token}', found '{found}'", back=1)

    def integer(self):
        token = self.take()
        if not token.lstrip("-").isdigit():
            self.fail(f"expected an integer, found '{token}'", back=1)
        return int(token)

    def fail(self, message, back=0):
        position = min(max(self.index - back, 0), len(self.items) - 1)
        number = self.items[position][1]
        text = " ".join(token for token, line in self.items if line == number)
        raise CheckError(f"line {number}: {message}: {text}")


# DEF READING
# The file is streamed and only UNITS, VIAS and SPECIALNETS are kept. Reading stops at the end
# of SPECIALNETS, so the much larger NETS section after it is never read.
def read_sections(path):
    units = None
    vias = []
    special = []
    section = None
    with open(path, "rb") as stream:
        for number, raw in enumerate(stream, 1):
            if section is None:
                if raw.startswith(b"UNITS DISTANCE MICRONS"):
                    units = int(raw.split()[3])
                elif raw.startswith(b"VIAS "):
                    section = vias
                elif raw.startswith(b"SPECIALNETS "):
                    section = special
                if section is None:
                    continue
            line = raw.decode("ascii", errors="replace")
            if line.startswith("END VIAS"):
                section = None
            elif line.startswith("END SPECIALNETS"):
                return units, vias, special
            else:
                section.extend((token, number) for token in TOKEN.findall(line.split("#", 1)[0]))
    if not special:
        raise CheckError(f"{path} has no SPECIALNETS section")
    raise CheckError(f"{path} ends inside SPECIALNETS")


def statements(items, what):
    header = Tokens(items)
    header.take()
    declared = header.integer()
    header.expect(";")
    found = []
    body = []
    for item in items[header.index:]:
        body.append(item)
        if item[0] == ";":
            found.append(Tokens(body))
            body = []
    if body:
        Tokens(body).fail("statement without ';'")
    if len(found) != declared:
        raise CheckError(f"{header.items[0][0]} declares {declared} {what}, {len(found)} read")
    return found


def via_definitions(items):
    definitions = {}
    for tokens in statements(items, "vias") if items else []:
        tokens.expect("-")
        name = tokens.take()
        definitions[name] = tuple(token for token, _ in tokens.items[tokens.index:-1])
    return definitions


# SPECIAL WIRING
def point(tokens, previous):
    tokens.expect("(")
    values = []
    for axis in range(2):
        token = tokens.peek()
        if token == "*":
            if previous is None:
                tokens.fail("'*' with no previous point")
            tokens.take()
            values.append(previous[axis])
        else:
            values.append(tokens.integer())
    extension = None
    if tokens.peek() != ")":
        if not (tokens.peek() or "").lstrip("-").isdigit():
            tokens.fail(f"expected ')', found '{tokens.peek()}'", back=1)
        extension = tokens.integer()
    tokens.expect(")")
    return (values[0], values[1], extension)


def shown_point(value):
    x, y, extension = value
    return f"( {x} {y} )" if extension is None else f"( {x} {y} {extension} )"


def wiring(tokens, net, status, elements):
    while True:
        start = tokens.index
        layer = tokens.take()
        width = tokens.integer()
        shape = None
        style = None
        while tokens.peek() == "+" and tokens.peek(1) in ("SHAPE", "STYLE"):
            tokens.take()
            if tokens.take() == "SHAPE":
                shape = tokens.take()
            else:
                style = tokens.integer()
        path = f"{net} {status} {layer}"
        details = f" {shape}" if shape else ""
        if style is not None:
            details += f" STYLE {style}"
        current = None
        mask = None
        while True:
            token = tokens.peek()
            if token == "(":
                following = point(tokens, current)
                if current is not None:
                    ends = sorted((current, following), key=lambda end: (end[0], end[1], end[2] or 0))
                    masked = f" MASK {mask}" if mask else ""
                    elements[(
                        "wire", net, layer,
                        f"{path} {width}{details}{masked} {shown_point(ends[0])} {shown_point(ends[1])}")] += 1
                current = following
                mask = None
            elif token == "MASK":
                tokens.take()
                mask = tokens.take()
            elif token not in (None, "+", ";", "NEW") and current is not None:
                name = tokens.take()
                orient = ""
                if tokens.peek() in ORIENTS:
                    orient = " " + tokens.take()
                array = ""
                if tokens.peek() == "DO":
                    tokens.take()
                    columns = tokens.integer()
                    tokens.expect("BY")
                    rows = tokens.integer()
                    tokens.expect("STEP")
                    array = f" DO {columns} BY {rows} STEP {tokens.integer()} {tokens.integer()}"
                masked = f" MASK {mask}" if mask else ""
                elements[(
                    "via", net, name,
                    f"{path}{details} {shown_point(current)}{masked} {name}{orient}{array}")] += 1
                mask = None
            else:
                break
        if current is None:
            tokens.index = start
            tokens.fail(f"path on {layer} without points")
        if tokens.peek() != "NEW":
            return
        tokens.take()


def shape(tokens, net, kind, elements):
    layer = tokens.take()
    masked = ""
    if tokens.peek() == "+" and tokens.peek(1) == "MASK":
        tokens.take()
        tokens.take()
        masked = f" MASK {tokens.take()}"
    points = []
    while tokens.peek() == "(":
        points.append(point(tokens, points[-1] if points else None))
    if len(points) < (2 if kind == "RECT" else 3):
        tokens.fail(f"{kind} on {layer} with {len(points)} points")
    shown = " ".join(shown_point(value) for value in points)
    elements[("wire", net, layer, f"{net} {kind} {layer}{masked} {shown}")] += 1


def placed_vias(tokens, net, elements):
    name = tokens.take()
    masked = ""
    if tokens.peek() == "+" and tokens.peek(1) == "MASK":
        tokens.take()
        tokens.take()
        masked = f" MASK {tokens.take()}"
    orient = ""
    if tokens.peek() in ORIENTS:
        orient = " " + tokens.take()
    count = 0
    while tokens.peek() == "(":
        at = point(tokens, None)
        elements[("via", net, name, f"{net} VIA {name}{masked}{orient} {shown_point(at)}")] += 1
        count += 1
    if not count:
        tokens.fail(f"VIA {name} without points")


def special_net(tokens):
    tokens.expect("-")
    net = tokens.take()
    use = None
    elements = Counter()
    while tokens.peek() == "(":
        while tokens.take() != ")":
            pass
    while tokens.peek() != ";":
        tokens.expect("+")
        keyword = tokens.take()
        if keyword in WIRE_STATUSES:
            status = keyword
            if keyword == "SHIELD":
                status = f"SHIELD {tokens.take()}"
            wiring(tokens, net, status, elements)
        elif keyword in ("RECT", "POLYGON"):
            shape(tokens, net, keyword, elements)
        elif keyword == "VIA":
            placed_vias(tokens, net, elements)
        elif keyword == "USE":
            use = tokens.take()
        elif keyword in ("SOURCE", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT", "VOLTAGE"):
            tokens.take()
        elif keyword == "FIXEDBUMP":
            pass
        elif keyword == "PROPERTY":
            tokens.take()
            tokens.take()
            while tokens.peek() not in ("+", ";"):
                tokens.take()
        else:
            tokens.fail(f"unknown net option '+ {keyword}'", back=1)
    tokens.expect(";")
    return net, use, elements


def supply_wiring(path):
    units, via_items, special_items = read_sections(path)
    if units is None:
        raise CheckError(f"{path} gives no UNITS DISTANCE MICRONS")
    nets = {}
    try:
        for tokens in statements(special_items, "nets"):
            net, use, elements = special_net(tokens)
            if use in SUPPLY_USES:
                nets[net] = elements
        definitions = via_definitions(via_items)
    except CheckError as error:
        raise CheckError(f"{path} {error}") from None
    return units, definitions, nets


# REPORT
def count_table(base_nets, eco_nets):
    rows = []
    for kind, label in (("wire", "layer"), ("via", "via")):
        totals = {}
        for column, nets in enumerate((base_nets, eco_nets)):
            for net, elements in nets.items():
                for key, count in elements.items():
                    if key[0] == kind:
                        totals.setdefault((net, key[2]), [0, 0])[column] += count
        rows.append((f"{kind}s", label, "base", "eco", ""))
        for (net, name), (base, eco) in sorted(totals.items()):
            rows.append((net, name, f"{base:,}", f"{eco:,}", "" if base == eco else "differs"))
    widths = [max(len(row[column]) for row in rows) for column in range(5)]
    for row in rows:
        line = f"{row[0]:<{widths[0]}}  {row[1]:<{widths[1]}}  {row[2]:>{widths[2]}}  {row[3]:>{widths[3]}}  {row[4]}"
        print(line.rstrip())


# Wires come before vias, and numbers in a key compare by value.
def reading_order(key):
    parts = re.split(r"(-?\d+)", key[3])
    return (key[0] != "wire", key[2], [(0, int(part), "") if part.lstrip("-").isdigit() else (1, 0, part) for part in parts])


def compare(base_path, eco_path):
    base_units, base_vias, base_nets = supply_wiring(base_path)
    eco_units, eco_vias, eco_nets = supply_wiring(eco_path)
    if base_units != eco_units:
        raise CheckError(f"DEF units differ: {base_units} in {base_path}, {eco_units} in {eco_path}")
    if not base_nets:
        raise CheckError(f"{base_path} has no special net with USE POWER or USE GROUND")
    missing = [f"{net} in {eco_path}" for net in sorted(set(base_nets) - set(eco_nets))]
    missing += [f"{net} in {base_path}" for net in sorted(set(eco_nets) - set(base_nets))]
    if missing:
        raise CheckError(f"supply nets missing: {', '.join(missing)}")

    print(f"base: {base_path}")
    print(f"eco:  {eco_path}")
    print(f"supply nets: {' '.join(sorted(base_nets))}, {base_units} DEF units per micron")
    count_table(base_nets, eco_nets)

    differences = []
    only = Counter()
    used = set()
    for net in sorted(base_nets):
        base, eco = base_nets[net], eco_nets[net]
        for key in sorted(set(base) | set(eco), key=reading_order):
            if key[0] == "via":
                used.add(key[2])
            extra = base[key] - eco[key]
            if extra:
                where = base_path if extra > 0 else eco_path
                only[where] += abs(extra)
                times = f" ({abs(extra)} times)" if abs(extra) > 1 else ""
                differences.append(f"only in {where}: {key[3]}{times}")
    for name in sorted(used):
        if base_vias.get(name) != eco_vias.get(name):
            differences.append(f"via {name} is defined differently in the VIAS sections")

    if differences:
        for line in differences[:SHOWN_DIFFERENCES]:
            print(line)
        if len(differences) > SHOWN_DIFFERENCES:
            print(f"... and {len(differences) - SHOWN_DIFFERENCES} more")
        print(f"wires and vias only in {base_path}: {only[base_path]}, only in {eco_path}: {only[eco_path]}")
        plural = "" if len(differences) == 1 else "s"
        print(f"SUPPLY WIRING FAIL: {len(differences)} difference{plural}")
        return 1
    wires = sum(count for nets in base_nets.values() for key, count in nets.items() if key[0] == "wire")
    vias = sum(count for nets in base_nets.values() for key, count in nets.items() if key[0] == "via")
    print(f"SUPPLY WIRING PASS: {wires:,} wires and shapes, {vias:,} vias equal")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="DEF of the base database")
    parser.add_argument("eco", help="DEF of the database after the ECO")
    args = parser.parse_args()
    try:
        return compare(args.base, args.eco)
    except (OSError, ValueError, IndexError) as error:
        print(f"SUPPLY WIRING FAIL: cannot run ({error})")
        return 2


if __name__ == "__main__":
    sys.exit(main())
