#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 9
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLAVOUR = re.compile(r"\b(\w+_ASAP7_75t_)(L|SL)\b")
BENCH = Path(__file__).resolve().parent.parent / "tests" / "scan_shift_tb.sv"
BENCH_TOP = "scan_shift_tb"

INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
PORT = re.compile(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$")
DECLARATIONS = {"wire", "reg", "supply0", "supply1", "tri"}


class CheckFailed(Exception):
    pass


def plain(name):
    return name.strip().lstrip("\\")


# NETLIST
class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.aliases = {}
        self.inputs = set()
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        header_end = text.find(");")
        if not text.lstrip().startswith("module") or header_end < 0:
            raise CheckFailed(f"{path} does not start with a module")
        for statement in text[header_end + 2:].split(";"):
            statement = " ".join(statement.split())
            if statement.startswith("endmodule"):
                break
            if not statement:
                continue
            word = statement.split()[0]
            if word in DECLARATIONS or word in ("output", "inout"):
                continue
            if word == "input":
                self.add_inputs(statement)
            elif word == "assign":
                match = ASSIGN.match(statement + " ")
                if not match:
                    raise CheckFailed(f"unread assignment: {statement[:80]}")
                self.aliases[plain(match.group(1))] = plain(match.group(2))
            else:
                match = INSTANCE.match(statement)
                if not match:
                    raise CheckFailed(f"unread statement: {statement[:80]}")
                pins = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3) + " ")}
                self.instances[plain(match.group(2))] = (match.group(1), pins)

    def add_inputs(self, statement):
        match = PORT.match(statement)
        if not match:
            raise CheckFailed(f"unread port: {statement[:80]}")
        _, high, low, name = match.groups()
        if high is None:
            self.inputs.add(name)
            return
        first, last = sorted((int(high), int(low)))
        self.inputs.update(f"{name}[{bit}]" for bit in range(first, last + 1))


def output_pins(lef_files):
    outputs = {}
    for path in lef_files:
        macro, pin = None, None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs.setdefault(macro, set()).add(pin)
    return outputs


# CHAIN TRACE
# Walk back from scan_out through buffers and inverters to scan_in. Every SDFH inverts, since
# the cell has only QN.
def trace_chain(netlist, driver, chain):
    members = []
    inversions = 0
    net = f"scan_out[{chain}]"
    visited = set()
    while net != f"scan_in[{chain}]":
        if net in visited:
            return None, f"chain {chain} loops at {net}"
        visited.add(net)
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        if net in netlist.inputs:
            return None, f"chain {chain} reaches {net} after {len(members)} flops"
        if net not in driver:
            return None, f"chain {chain} stops at undriven net {net}"
        instance, pin = driver[net]
        cell, pins = netlist.instances[instance]
        if SCAN_FLOP.match(cell) and pin == "QN":
            members.append(instance)
            inversions += 1
            net = pins.get("SI", "")
        elif BUFFER.match(cell):
            net = pins.get("A", "")
        elif INVERTER.match(cell):
            inversions += 1
            net = pins.get("A", "")
        else:
            return None, f"chain {chain} breaks at {instance} ({cell}), {len(members)} flops before scan_out"
    members.reverse()
    return (members, inversions % 2), None


def read_report(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        words = line.split(maxsplit=1)
        if len(words) != 2 or not words[0].isdigit():
            raise CheckFailed(f"{path}:{number} is not 'chain instance'")
        chains.setdefault(int(words[0]), []).append(words[1].strip().replace("\\", ""))
    return chains


def trace_all(netlist_path, lef_files, report_path):
    netlist = Netlist(netlist_path)
    outputs = output_pins(lef_files)
    driver = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                driver[net] = (name, pin)

    faults = []
    traced = {}
    for chain in range(CHAINS):
        result, fault = trace_chain(netlist, driver, chain)
        if fault:
            faults.append(fault)
        else:
            traced[chain] = result

    # Every scan flop on exactly one chain.
    on_chains = [member for members, _ in traced.values() for member in members]
    scan_flops = {name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)}
    if len(on_chains) != len(set(on_chains)):
        faults.append("a flop sits on two chains")
    if not faults and set(on_chains) != scan_flops:
        faults.append(f"{len(scan_flops - set(on_chains))} scan flops are on no chain")

    # The simulation shifts every chain. One that can't be traced is expected as the report
    # lists it, so that the simulation shows the fault as well.
    expected = {chain: (len(members), invert) for chain, (members, invert) in traced.items()}
    if report_path:
        report = read_report(report_path)
        for chain, (members, _) in traced.items():
            if members != report.get(chain, []):
                faults.append(f"chain {chain} differs from the chain report")
        for chain in range(CHAINS):
            if chain not in expected and chain in report:
                expected[chain] = (len(report[chain]), len(report[chain]) % 2)
    return expected, len(scan_flops), faults


# SIMULATION
def kit_netlist_copy(netlist_path, work):
    # The kit's cell models are RVT only. LVT and SLVT cells behave alike, so the copy names the RVT cell.
    copy = work / "netlist.v"
    copy.write_text(FLAVOUR.sub(r"\1R", Path(netlist_path).read_text()))
    return copy


def file_list(work, bench, cell_models, macro_models, design_files):
    models = sorted(Path(cell_models).glob("asap7sc7p5t_*.v")) + [Path(cell_models) / "empty.v"]
    files = [bench, *models, *macro_models, *design_files]
    files = [Path(path).resolve() for path in files]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CheckFailed(f"missing {' '.join(missing)}")
    path = work / "files.f"
    path.write_text("\n".join(str(file) for file in files) + "\n")
    return path


def run_simulator(simulator, files, top, plusargs, work, timeout):
    command = shlex.split(simulator) + ["-f", str(files), "--top", top] + plusargs
    (work / "sim.cmd").write_text(shlex.join(command) + "\n")
    log_path = work / "sim.log"
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckFailed(f"simulation ran past {timeout} s, see {log_path}")
        except OSError as error:
            raise CheckFailed(f"simulator did not start: {error}")
    return result.returncode, log_path.read_text().splitlines(), log_path


def simulate(args, expected, work):
    files = file_list(work, BENCH, args.cell_models, args.macro_models, [kit_netlist_copy(args.netlist, work)])
    plusargs = []
    for chain in range(CHAINS):
        length, invert = expected.get(chain, (0, 0))
        plusargs += [f"+length{chain}={length}", f"+invert{chain}={invert}"]
    code, lines, log_path = run_simulator(args.simulator, files, BENCH_TOP, plusargs, work, args.timeout)
    chain_lines = [line for line in lines if line.startswith("chain ")]
    passed = code == 0 and "SCAN SHIFT PASS" in lines
    passed = passed and sum(" ok " in line for line in chain_lines) == CHAINS
    return passed, chain_lines, code, log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", help="chain report of the flow, compared with the trace")
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--macro-models", nargs="+", default=[])
    parser.add_argument("--simulator", required=True, help="command line of the four-state simulator")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    start = time.time()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        if not args.simulator.strip():
            raise CheckFailed("no simulator command given")
        expected, flop_count, faults = trace_all(args.netlist, args.lef, args.chains)
        for fault in faults:
            print(f"trace: {fault}")
        passed, chain_lines, code, log_path = simulate(args, expected, work)
        for line in chain_lines:
            print(line)
    except (CheckFailed, OSError) as error:
        print(f"scan shift FAIL: {error}")
        return 1

    seconds = time.time() - start
    lengths = [expected[chain][0] for chain in sorted(expected)]
    if passed and not faults:
        print(f"scan shift PASS: {CHAINS} chains, {flop_count} flops, lengths {lengths}, "
              f"{args.netlist} ({seconds:.0f} s)")
        return 0
    reason = faults[0] if faults else f"simulation exit {code}, see {log_path}"
    failed_chains = [line.split()[1] for line in chain_lines if " FAIL " in line]
    if len(failed_chains) == 1:
        reason += f"; chain {failed_chains[0]} fails in simulation"
    elif failed_chains:
        reason += f"; chains {', '.join(failed_chains)} fail in simulation"
    print(f"scan shift FAIL: {reason} ({seconds:.0f} s)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
