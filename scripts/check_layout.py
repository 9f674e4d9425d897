#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

UTILIZATION = 0.48
UTILIZATION_TOLERANCE = 0.01
ASPECT = 5.0
ASPECT_TOLERANCE = 0.02
MACRO = "fakeregfile_64x64"
MACRO_COUNT = 16
HALO_UM = 2.0
MIN_CHANNEL_UM = 10.0
MIN_MIDDLE_GAP_UM = 20.0
ROW_CENTRE_TOLERANCE_UM = 1.0
TOP_SIGNAL_LAYER = "M7"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
CORE_CHAINS = 8
CHAIN_CLOCKS = {**{chain: "clk" for chain in range(CORE_CHAINS)}, CORE_CHAINS: "pclk"}
REPEATER = re.compile(r"^(BUF|INV|HB)")
SYNC_FIRST_STAGE = re.compile(r"\.first_stage\b")
PAIR_NAME = re.compile(r"g_set\[(\d+)\]\.g_port\[(\d+)\]")
DECODE_FIELD_BITS = 31
DECODE_SLOT_BITS = 150
DISPATCH_SLOT_BITS = 190
PAYLOAD_OFFSET = DISPATCH_SLOT_BITS - DECODE_SLOT_BITS

EDGE_OF_PREFIX = [
    ("dec_", "north"),
    ("dsp_", "south"),
    ("cmt_", "east"),
    ("wb_", "east"),
    ("rcv_", "east"),
    ("apb_", "west"),
    ("scan_", "west"),
    ("clk", "west"),
    ("pclk", "west"),
    ("rst_n", "west"),
    ("presetn", "west"),
]


class Findings:
    def __init__(self):
        self.faults = []

    def check(self, passed, label, detail=""):
        status = "ok  " if passed else "FAIL"
        print(f"{status} {label}" + (f": {detail}" if detail else ""))
        if not passed:
            self.faults.append(label)


def plain(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes, outputs = {}, {}
    for path in paths:
        macro, pin = None, None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs.setdefault(macro, set()).add(pin)
    return sizes, outputs


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = [value / scale for value in die]

    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale))

    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None
        design["components"][match.group(1)] = (match.group(2), location)

    section = text[text.index("\nPINS"):text.index("END PINS")]
    for entry in section.split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not match or "+ SPECIAL" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        location = (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None
        design["pins"][match.group(1)] = (layer.group(1) if layer else None, location)

    section = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in section.split(";")[1:]:
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry)
    return design


def core_box(rows):
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + 0.270)


def check_outline(findings, floorplan, sizes):
    x0, y0, x1, y1 = core_box(floorplan["rows"])
    width, height = x1 - x0, y1 - y0
    content = 0.0
    for master, _ in floorplan["components"].values():
        if master.startswith("TAPCELL"):
            continue
        content += sizes[master][0] * sizes[master][1]
    utilization = content / (width * height)
    findings.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "starting utilization",
                   f"{100 * utilization:.1f}% of a {width:.2f} x {height:.2f} um core")
    findings.check(abs(width / height - ASPECT) <= ASPECT * ASPECT_TOLERANCE, "core aspect",
                   f"{width / height:.3f} to 1")
    return x0, y0, x1, y1


def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, location) in design["components"].items():
        if master != MACRO or location is None:
            continue
        width, height = sizes[master]
        x, y, orientation = location
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height, orientation)
    return boxes


def check_macros(findings, design, sizes, core):
    boxes = macro_boxes(design, sizes)
    findings.check(len(boxes) == MACRO_COUNT, "SRAM count", f"{len(boxes)} placed")
    x0, y0, x1, y1 = core
    middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2

    pairs = {}
    for name, box in boxes.items():
        match = PAIR_NAME.search(plain(name))
        if not match:
            findings.check(False, "SRAM naming", f"no set and port in {plain(name)}")
            continue
        pairs.setdefault(int(match.group(2)), {})[int(match.group(1))] = box

    centres = [(box[1] + box[3]) / 2 for box in boxes.values()]
    findings.check(all(abs(centre - middle_y) <= ROW_CENTRE_TOLERANCE_UM for centre in centres),
                   "SRAM row at mid-height", f"centres {min(centres):.2f} to {max(centres):.2f} um, core middle {middle_y:.2f} um")

    for port in sorted(pairs):
        pair = pairs[port]
        if len(pair) != 2:
            findings.check(False, f"lookup port {port} pair", f"{len(pair)} SRAMs")
            continue
        left, right = sorted(pair.values(), key=lambda box: box[0])
        channel = right[0] - left[2]
        findings.check(left[4] == "FN" and right[4] == "N", f"lookup port {port} orientation",
                       f"{left[4]} and {right[4]}, pin edges {'facing' if left[4] == 'FN' and right[4] == 'N' else 'not facing'}")
        findings.check(channel >= MIN_CHANNEL_UM, f"lookup port {port} channel", f"{channel:.2f} um")
        west = right[2] <= middle_x
        east = left[0] >= middle_x
        expected = "west" if port < 4 else "east"
        findings.check(west if expected == "west" else east, f"lookup port {port} half", f"expected {expected}")

    west_edge = max((box[2] for box in boxes.values() if box[2] <= middle_x), default=middle_x)
    east_edge = min((box[0] for box in boxes.values() if box[0] >= middle_x), default=middle_x)
    findings.check(east_edge - west_edge >= MIN_MIDDLE_GAP_UM, "middle gap", f"{east_edge - west_edge:.2f} um")
    return boxes


def check_halos(findings, placed, sizes, boxes, floorplan):
    intruders = []
    for name, (master, location) in placed["components"].items():
        if master == MACRO or location is None:
            continue
        width, height = sizes[master]
        x, y, _ = location
        for box in boxes.values():
            if (x < box[2] + HALO_UM and box[0] - HALO_UM < x + width
                    and y < box[3] + HALO_UM and box[1] - HALO_UM < y + height):
                intruders.append(plain(name))
                break
    findings.check(not intruders, "SRAM halos free of cells",
                   f"{len(intruders)} cells inside, such as {intruders[:3]}" if intruders else f"{HALO_UM} um kept")

    rows_inside = 0
    for x_start, y, x_end in floorplan["rows"]:
        for box in boxes.values():
            if (x_start < box[2] + HALO_UM - 1e-3 and box[0] - HALO_UM + 1e-3 < x_end
                    and y < box[3] + HALO_UM - 1e-3 and box[1] - HALO_UM + 1e-3 < y + 0.270):
                rows_inside += 1
                break
    findings.check(rows_inside == 0, "no rows inside SRAM halos", f"{rows_inside} rows")


def expected_edge(port):
    for prefix, edge in EDGE_OF_PREFIX:
        if port == prefix or port.startswith(prefix):
            return edge
    return None


def check_pins(findings, design, core):
    x_die0, y_die0, x_die1, y_die1 = design["die"]
    middle = (core[0] + core[2]) / 2
    wrong, unplaced, high = [], [], []
    position = {}
    for name, (layer, location) in design["pins"].items():
        if location is None:
            unplaced.append(name)
            continue
        x, y = location
        edge = {abs(y - y_die1): "north", abs(y - y_die0): "south", abs(x - x_die1): "east", abs(x - x_die0): "west"}
        actual = edge[min(edge)]
        if actual != expected_edge(name.split("[")[0]):
            wrong.append(f"{name} on {actual}")
        if layer is None or LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_SIGNAL_LAYER):
            high.append(name)
        position[name] = x
    findings.check(not unplaced, "every port placed", f"{len(unplaced)} unplaced" if unplaced else "")
    findings.check(not wrong, "pin edges", "; ".join(wrong[:5]) if wrong else f"{len(position)} pins")
    findings.check(not high, f"pins at or below {TOP_SIGNAL_LAYER}", ", ".join(high[:5]))

    misplaced_halves, misaligned, field_faults = [], [], []
    for slot in range(2):
        in_west = slot == 0
        for bit in range(DECODE_SLOT_BITS):
            name = f"dec_op[{slot * DECODE_SLOT_BITS + bit}]"
            if name in position and (position[name] < middle) != in_west:
                misplaced_halves.append(name)
        for bit in range(DISPATCH_SLOT_BITS):
            name = f"dsp_op[{slot * DISPATCH_SLOT_BITS + bit}]"
            if name in position and (position[name] < middle) != in_west:
                misplaced_halves.append(name)
        for bit in range(DECODE_FIELD_BITS, DECODE_SLOT_BITS):
            north = f"dec_op[{slot * DECODE_SLOT_BITS + bit}]"
            south = f"dsp_op[{slot * DISPATCH_SLOT_BITS + bit + PAYLOAD_OFFSET}]"
            if north in position and south in position and abs(position[north] - position[south]) > 0.1:
                misaligned.append(north)
        fields = [f"dec_op[{slot * DECODE_SLOT_BITS + bit}]" for bit in range(DECODE_FIELD_BITS)] + [f"dec_valid[{slot}]"]
        payload = [f"dec_op[{slot * DECODE_SLOT_BITS + bit}]" for bit in range(DECODE_FIELD_BITS, DECODE_SLOT_BITS)]
        farthest_field = max(abs(position[name] - middle) for name in fields if name in position)
        nearest_payload = min(abs(position[name] - middle) for name in payload if name in position)
        if farthest_field >= nearest_payload:
            field_faults.append(f"slot {slot}")
    findings.check(not misplaced_halves, "slot halves", ", ".join(misplaced_halves[:5]))
    findings.check(not misaligned, "payload bits straight down", ", ".join(misaligned[:5]))
    findings.check(not field_faults, "register and kind fields nearest the middle", ", ".join(field_faults))


def check_chains(findings, design, chain_file, outputs):
    chains = {}
    for line in open(chain_file):
        chain, name = line.split(maxsplit=1)
        chains.setdefault(int(chain), []).append(name.strip())
    findings.check(sorted(chains) == sorted(CHAIN_CLOCKS), "chain count", f"{len(chains)} chains")

    pins_on_net = {}
    driver_of_net = {}
    port_net = {}
    for net, terminals in design["nets"].items():
        for component, pin in terminals:
            pins_on_net.setdefault((component, pin), net)
            if component == "PIN":
                port_net[pin] = net
            else:
                master = design["components"].get(component, ("", None))[0]
                if pin in outputs.get(master, ()):
                    driver_of_net[net] = (component, pin)

    def clock_root(net, depth=0):
        if depth > 20:
            return None
        for port, port_side_net in port_net.items():
            if port_side_net == net and port in ("clk", "pclk"):
                return port
        driver = driver_of_net.get(net)
        if driver is None:
            return None
        component, _ = driver
        master = design["components"][component][0]
        source_pin = "CLK" if master.startswith("ICG") else "A"
        source = pins_on_net.get((component, source_pin))
        return clock_root(source, depth + 1) if source else None

    def source_net(net, depth=0):
        # Repair may put buffers or inverter pairs into a link; the link still holds.
        driver = driver_of_net.get(net)
        if driver is None or depth > 20:
            return net
        master = design["components"][driver[0]][0]
        if not REPEATER.match(master):
            return net
        upstream = pins_on_net.get((driver[0], "A"))
        return source_net(upstream, depth + 1) if upstream else net

    broken, mixed, ends_on_sync = [], [], []
    for chain, members in sorted(chains.items()):
        feed = source_net(port_net.get(f"scan_in[{chain}]"))
        for member in members:
            if source_net(pins_on_net.get((member, "SI"))) != feed:
                broken.append(f"chain {chain} at {plain(member)}")
                break
            feed = pins_on_net.get((member, "QN"))
        if source_net(port_net.get(f"scan_out[{chain}]")) != feed:
            broken.append(f"chain {chain} does not end on scan_out[{chain}]")
        roots = {clock_root(pins_on_net.get((member, "CLK"))) for member in members}
        if roots != {CHAIN_CLOCKS.get(chain)}:
            mixed.append(f"chain {chain}: {sorted(str(root) for root in roots)}")
        if SYNC_FIRST_STAGE.search(plain(members[-1])) or any(SYNC_FIRST_STAGE.search(plain(member)) for member in members):
            ends_on_sync.append(f"chain {chain}")
    findings.check(not broken, "chains linked from scan_in to scan_out", "; ".join(broken[:5]))
    findings.check(not mixed, "one clock domain per chain", "; ".join(mixed))
    findings.check(not ends_on_sync, "no synchronizer first stage on a chain", ", ".join(ends_on_sync))
    lengths = [len(chains[chain]) for chain in sorted(chains)]
    print(f"     chain lengths {lengths}")


def check_settings(findings, flow_dir):
    text = (Path(flow_dir) / "place.tcl").read_text()
    match = re.search(r"set_routing_layers\s+-signal\s+(M\d)-(M\d)(?:\s+-clock\s+(M\d)-(M\d))?", text)
    if not match:
        findings.check(False, "routing layers set in the flow")
        return
    tops = [layer for layer in (match.group(2), match.group(4)) if layer]
    findings.check(all(LAYER_ORDER.index(layer) <= LAYER_ORDER.index(TOP_SIGNAL_LAYER) for layer in tops),
                   f"signal layers up to {TOP_SIGNAL_LAYER}", match.group(0))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF after placement with scan stitched")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    sizes, outputs = read_lef_sizes(args.lef)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    findings = Findings()

    core = check_outline(findings, floorplan, sizes)
    boxes = check_macros(findings, placed, sizes, core)
    check_halos(findings, placed, sizes, boxes, placed)
    check_pins(findings, placed, core)
    check_chains(findings, placed, args.chains, outputs)
    check_settings(findings, args.flow)

    if findings.faults:
        print(f"LAYOUT CHECK FAIL: {len(findings.faults)} of the targets missed")
        sys.exit(1)
    print("LAYOUT CHECK PASS")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        print(f"LAYOUT CHECK FAIL: cannot run ({type(error).__name__}: {error})")
        sys.exit(2)
