#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import pathlib
import re
import shlex
import subprocess
import sys
import time

# PORTS
# Field order and widths of one trace line, as tests/port_trace_top.sv writes it.
PORTS = {
    "clk": [("dec_ready", 1), ("dsp_valid", 2), ("dsp_op", 380), ("scan_out", 9)],
    "pclk": [("apb_prdata", 32), ("apb_pready", 1), ("apb_pslverr", 1)],
}
SLOT_BITS = 190
RUN_SECONDS = 600

# A compare exit code that asks for the reference's own traces to be made again.
NEEDS_REFERENCE_TRACES = 2


class TraceError(Exception):
    pass


def run_name(arguments):
    return arguments.replace("+", "").replace(" ", "_").replace("=", "-")


def read_trace(path, clock, with_stop=False):
    """Lines of one trace, checked field by field, and the ports as they stood when the run ended."""
    if not path.exists():
        raise TraceError(f"{path} is missing")
    lines = path.read_text().splitlines(keepends=True)
    if len(lines) < 2 or not re.fullmatch(r"end \d+\n", lines[-1]) or not lines[-2].startswith("stop "):
        raise TraceError(f"{path} has no stop and end lines, so its run stopped before the bench finished")
    count = int(lines[-1].split()[1])
    stop = lines[-2][len("stop "):]
    lines = lines[:-2]
    if count != len(lines):
        raise TraceError(f"{path} counts {count} cycles in its end line but holds {len(lines)}")
    widths = [(width + 3) // 4 for _, width in PORTS[clock]]
    for number, line in enumerate(lines + [stop]):
        fields = line.split()
        if [len(field) for field in fields] != widths or not all(re.fullmatch(r"[0-9a-f]+", field) for field in fields):
            raise TraceError(f"{path} line {number + 1} is not a trace line: {line.strip()[:60]}")
    return (lines, stop) if with_stop else lines


def block_digests(lines, block):
    digests = []
    for start in range(0, len(lines), block):
        digest = hashlib.sha256()
        for line in lines[start:start + block]:
            digest.update(line.encode())
        digests.append(digest.hexdigest())
    return digests


def bench_digest(files):
    digest = hashlib.sha256()
    for name in files:
        digest.update(pathlib.Path(name).read_bytes())
    return digest.hexdigest()


# RECORD
def record_one(binary, arguments, plusargs, simulator_arguments, folder):
    name = run_name(arguments)
    prefix = folder / name
    command = [binary] + shlex.split(arguments) + shlex.split(plusargs) + shlex.split(simulator_arguments)
    command.append(f"+port_trace={prefix}")
    start = time.monotonic()
    with open(folder / f"{name}.log", "w") as log:
        try:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                  timeout=RUN_SECONDS).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    seconds = time.monotonic() - start
    text = (folder / f"{name}.log").read_text(errors="replace")
    lines = text.splitlines()
    if code == 0 and "BENCH PASS" in lines and "BENCH FAIL" not in lines and "%Error" not in text:
        return arguments, "BENCH PASS", seconds

    # The bench names the failing check on the last line that starts with the cycle before BENCH FAIL.
    if "BENCH FAIL" in lines:
        before = lines[:lines.index("BENCH FAIL")]
        message = next((line for line in reversed(before) if re.match(r"cycle \d+: ", line)), "no message")
        return arguments, f"BENCH FAIL at {message}", seconds
    return arguments, f"run failed (exit {code}), see {folder / name}.log", seconds


def record(options):
    folder = pathlib.Path(options.traces)
    folder.mkdir(parents=True, exist_ok=True)
    runs = json.loads(pathlib.Path(options.design).read_text())["bench"]["plusargs"]
    if not runs:
        raise TraceError(f"{options.design} lists no bench runs")
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        results = list(pool.map(lambda arguments: record_one(options.binary, arguments, options.plusargs,
                                                                   options.simulator_arguments, folder), runs))

    complete = 0
    verdicts = []
    for arguments, verdict, seconds in results:
        name = run_name(arguments)
        try:
            counts = [len(read_trace(folder / f"{name}.{clock}", clock)) for clock in PORTS]
            complete += 1
            print(f"{arguments}: {counts[0]} clk cycles, {counts[1]} pclk cycles, {verdict} ({seconds:.1f} s)")
        except TraceError as error:
            print(f"{arguments}: {error}, {verdict} ({seconds:.1f} s)")
        verdicts.append(f"{arguments}\t{verdict}\n")
    (folder / "runs.txt").write_text("".join(f"{arguments}\n" for arguments in runs))
    (folder / "verdicts.txt").write_text("".join(verdicts))
    (folder / "plusargs.txt").write_text(options.plusargs + "\n")
    print(f"recorded {complete} of {len(runs)} runs in {folder}")
    return 0 if complete == len(runs) else 1


# DIGEST
def digest_text(folder, arguments, plusargs, block, bench, source):
    name = run_name(arguments)
    text = [f"# {source}\n", f"run {arguments} {plusargs}\n", f"bench {bench}\n", f"block {block}\n"]
    for clock, ports in PORTS.items():
        lines = read_trace(folder / f"{name}.{clock}", clock)
        fields = " ".join(f"{port}:{width}" for port, width in ports)
        text.append(f"{clock} cycles {len(lines)} ports {fields}\n")
        for index, digest in enumerate(block_digests(lines, block)):
            text.append(f"{clock} {index * block} {digest}\n")
    return "".join(text)


def digest(options):
    folder = pathlib.Path(options.traces)
    out = pathlib.Path(options.out)
    runs = (folder / "runs.txt").read_text().splitlines()
    plusargs = (folder / "plusargs.txt").read_text().strip()
    if options.require_pass:
        verdicts = (folder / "verdicts.txt").read_text().splitlines()
        failed = [line for line in verdicts if not line.endswith("\tBENCH PASS")]
        if failed:
            raise TraceError("a reference is made only from passing runs: " + "; ".join(failed))
    bench = bench_digest(options.bench)
    texts = {run_name(arguments): digest_text(folder, arguments, plusargs, options.block, bench, options.source)
             for arguments in runs}

    out.mkdir(parents=True, exist_ok=True)
    for stale in out.glob("*.digests"):
        stale.unlink()
    for name, text in texts.items():
        (out / f"{name}.digests").write_text(text)
    size = sum(len(text) for text in texts.values())
    print(f"wrote {len(texts)} digest files, {size} bytes, in {out}")
    return 0


# COMPARE
def parse_digests(path):
    reference = {"clocks": {}}
    clock = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if number == 1 and line.startswith("# "):
            reference["source"] = line[2:]
        elif fields[:1] == ["run"]:
            reference["run"] = line[4:]
        elif fields[:1] == ["bench"] and len(fields) == 2:
            reference["bench"] = fields[1]
        elif fields[:1] == ["block"] and len(fields) == 2:
            reference["block"] = int(fields[1])
        elif len(fields) >= 3 and fields[0] in PORTS and fields[1] == "cycles":
            clock = fields[0]
            ports = " ".join(f"{port}:{width}" for port, width in PORTS[clock])
            if " ".join(fields[4:]) != ports:
                raise TraceError(f"{path}: the ports of {clock} are {' '.join(fields[4:])}, the recording has {ports}")
            reference["clocks"][clock] = {"cycles": int(fields[2]), "digests": []}
        elif len(fields) == 3 and fields[0] == clock and re.fullmatch(r"[0-9a-f]{64}", fields[2]):
            blocks = reference["clocks"][clock]["digests"]
            if int(fields[1]) != len(blocks) * reference["block"]:
                raise TraceError(f"{path} line {number}: block {fields[1]} is out of order")
            blocks.append(fields[2])
        else:
            raise TraceError(f"{path} line {number} is not a digest line: {line[:60]}")
    for key in ("source", "run", "bench", "block"):
        if key not in reference:
            raise TraceError(f"{path} has no {key} line")
    if sorted(reference["clocks"]) != sorted(PORTS):
        raise TraceError(f"{path} does not cover both clocks")
    return reference


def port_values(line, clock):
    values = {}
    for (port, width), field in zip(PORTS[clock], line.split()):
        value = int(field, 16)
        if port == "dsp_op":
            for slot in range(width // SLOT_BITS):
                high = SLOT_BITS * (slot + 1) - 1
                slot_value = (value >> (SLOT_BITS * slot)) & ((1 << SLOT_BITS) - 1)
                values[f"dsp_op[{high}:{SLOT_BITS * slot}]"] = (slot_value, SLOT_BITS)
        else:
            values[port] = (value, width)
    return values


def port_differences(expected, got, clock):
    old = port_values(expected, clock)
    new = port_values(got, clock)
    report = []
    for port, (value, width) in old.items():
        if value != new[port][0]:
            digits = (width + 3) // 4
            report.append(f"    {port} reference {value:0{digits}x}, now {new[port][0]:0{digits}x}")
    return report


def first_difference(reference_trace, trace, clock):
    reference_lines, reference_stop = reference_trace
    lines, stop = trace
    for cycle, (expected, got) in enumerate(zip(reference_lines, lines)):
        if expected != got:
            return [f"  first difference at {clock} cycle {cycle}:"] + port_differences(expected, got, clock)

    # The shorter run's ports at its end stand for its next rising edge, because the bench changes
    # its inputs only at rising edges.
    cycle = min(len(reference_lines), len(lines))
    if len(lines) < len(reference_lines):
        report = port_differences(reference_lines[cycle], stop, clock)
    else:
        report = port_differences(reference_stop, lines[cycle], clock)
    ends = f"{len(reference_lines)} cycles in the reference, {len(lines)} now"
    if report:
        return [f"  first difference at {clock} cycle {cycle}, where the shorter run ended ({ends}):"] + report
    return [f"  first difference at {clock} cycle {cycle}: one trace ends there ({ends})"]


def compare(options):
    reference_folder = pathlib.Path(options.reference)
    folder = pathlib.Path(options.traces)
    reference_traces = pathlib.Path(options.reference_traces) if options.reference_traces else None

    references = {path.name[:-len(".digests")]: parse_digests(path)
                  for path in sorted(reference_folder.glob("*.digests"))}
    if not references:
        raise TraceError(f"{reference_folder} holds no reference digests")
    runs = (folder / "runs.txt").read_text().splitlines()
    plusargs = (folder / "plusargs.txt").read_text().strip()
    verdicts = dict(line.split("\t", 1) for line in (folder / "verdicts.txt").read_text().splitlines())
    bench = bench_digest(options.bench)

    first = next(iter(references.values()))
    print(f"reference: {first['source']}")
    failures = 0
    equal = 0
    detail_missing = False
    totals = {clock: 0 for clock in PORTS}
    for name in sorted(set(references) - {run_name(arguments) for arguments in runs}):
        print(f"FAIL {references[name]['run']}: in the reference but not among the bench runs")
        failures += 1

    for arguments in runs:
        name = run_name(arguments)
        reference = references.get(name)
        if reference is None:
            print(f"FAIL {arguments}: not in the reference")
            failures += 1
            continue
        if reference["run"] != f"{arguments} {plusargs}":
            print(f"FAIL {arguments}: the reference ran '{reference['run']}', this run '{arguments} {plusargs}'")
            failures += 1
            continue
        if reference["bench"] != bench:
            print(f"FAIL {arguments}: the reference was made with another bench or recording top (bench digest "
                  f"{reference['bench'][:12]}, now {bench[:12]}); make port-traces-reference makes it again")
            failures += 1
            continue

        block = reference["block"]
        differences = []
        counts = {}
        for clock in PORTS:
            trace = read_trace(folder / f"{name}.{clock}", clock, with_stop=True)
            lines = trace[0]
            counts[clock] = len(lines)
            totals[clock] += min(len(lines), reference["clocks"][clock]["cycles"])
            expected = reference["clocks"][clock]["digests"]
            digests = block_digests(lines, block)
            if digests == expected and len(lines) == reference["clocks"][clock]["cycles"]:
                continue
            index = next((index for index, (old, new) in enumerate(zip(expected, digests)) if old != new),
                         min(len(expected), len(digests)))
            start = index * block
            end = min(start + block, max(len(lines), reference["clocks"][clock]["cycles"])) - 1
            differences.append(f"FAIL {arguments} {clock}: cycles {start} to {end} differ (first differing block, "
                               f"{reference['clocks'][clock]['cycles']} cycles in the reference, {len(lines)} now; "
                               f"{verdicts.get(arguments, 'no verdict')})")
            detail = None
            if reference_traces is not None:
                try:
                    reference_trace = read_trace(reference_traces / f"{name}.{clock}", clock, with_stop=True)
                    if block_digests(reference_trace[0], block) == expected:
                        detail = first_difference(reference_trace, trace, clock)
                except TraceError:
                    detail = None
            if detail is None:
                detail_missing = True
                detail = ["  the reference's own traces are missing or stale, so the cycle in the block is not known"]
            differences.extend(detail)
        if differences:
            failures += 1
            print("\n".join(differences))
        else:
            equal += 1
            print(f"equal {arguments}: {counts['clk']} clk cycles, {counts['pclk']} pclk cycles")

    print(f"port traces: {len(runs)} runs, {totals['clk']} clk cycles and {totals['pclk']} pclk cycles compared, "
          f"{equal} equal, {failures} differ")
    if failures == 0 and equal == len(runs):
        print("PORT TRACES PASS")
        return 0
    print("PORT TRACES FAIL")
    return NEEDS_REFERENCE_TRACES if detail_missing else 1


def main():
    parser = argparse.ArgumentParser(description="Port traces of the rat bench: record, digest and compare.")
    commands = parser.add_subparsers(dest="command", required=True)

    parser_record = commands.add_parser("record", help="run every bench run of the design description")
    parser_record.add_argument("--binary", required=True)
    parser_record.add_argument("--design", required=True)
    parser_record.add_argument("--plusargs", default="", help="arguments of every run, kept in the digests")
    parser_record.add_argument("--simulator-arguments", default="",
                               help="arguments of every run, left out of the digests")
    parser_record.add_argument("--jobs", type=int, default=4)
    parser_record.add_argument("--traces", required=True)

    parser_digest = commands.add_parser("digest", help="write block digests of recorded traces")
    parser_digest.add_argument("--traces", required=True)
    parser_digest.add_argument("--out", required=True)
    parser_digest.add_argument("--block", type=int, default=1000)
    parser_digest.add_argument("--bench", nargs="+", required=True)
    parser_digest.add_argument("--source", required=True)
    parser_digest.add_argument("--require-pass", action="store_true")

    parser_compare = commands.add_parser("compare", help="compare recorded traces with reference digests")
    parser_compare.add_argument("reference")
    parser_compare.add_argument("traces")
    parser_compare.add_argument("--bench", nargs="+", required=True)
    parser_compare.add_argument("--reference-traces")

    options = parser.parse_args()
    try:
        return {"record": record, "digest": digest, "compare": compare}[options.command](options)
    except (TraceError, OSError, ValueError, KeyError) as error:
        print(f"PORT TRACES ERROR: {error}")
        return 3


if __name__ == "__main__":
    sys.exit(main())
