#!/usr/bin/env python3
import argparse
import shutil
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import CheckFailed, file_list, kit_netlist_copy, run_simulator

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "reset_xcheck_tb.sv"
BENCH_TOP = "reset_xcheck_tb"
RESETS = 4


def patched_rtl(rtl_files, patch, work):
    copy = work / "rtl_copy"
    if copy.exists():
        shutil.rmtree(copy)
    for name in rtl_files:
        target = copy / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / name, target)
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(copy), "-i", str(Path(patch).resolve())],
                            capture_output=True, text=True)
    if result.returncode != 0:
        last = (result.stdout.strip().splitlines() or ["no output"])[-1]
        raise CheckFailed(f"{patch} does not apply: {last}")
    return [copy / name for name in rtl_files]


def run(label, design_files, args, work):
    files = file_list(work, BENCH, args.cell_models, args.macro_models, design_files)
    code, lines, log_path = run_simulator(args.simulator, files, BENCH_TOP, [], work, args.timeout)
    resets = [line for line in lines if line.startswith("reset ")]
    for line in resets:
        print(f"{label}: {line}")
    failed = [line for line in resets if line.endswith("FAIL")]
    if code == 0 and "RESET XCHECK PASS" in lines and len(resets) == RESETS and not failed:
        return None
    if failed:
        return f"{label}: {failed[0]}"
    return f"{label}: simulation exit {code} without a verdict, see {log_path}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files, relative to the project")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL first")
    parser.add_argument("--netlist", help="synthesized or placed netlist, run after the RTL")
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--macro-models", nargs="+", default=[])
    parser.add_argument("--simulator", required=True, help="command line of the four-state simulator")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    start = time.time()
    work = Path(args.work).resolve()
    faults = []
    runs = []
    try:
        if not args.simulator.strip():
            raise CheckFailed("no simulator command given")
        work.mkdir(parents=True, exist_ok=True)
        rtl = patched_rtl(args.rtl, args.patch, work) if args.patch else [ROOT / name for name in args.rtl]
        runs.append("patched RTL" if args.patch else "RTL")
        (work / "rtl").mkdir(exist_ok=True)
        fault = run(runs[-1], rtl, args, work / "rtl")
        if fault:
            faults.append(fault)
        if args.netlist:
            runs.append(args.netlist)
            (work / "netlist").mkdir(exist_ok=True)
            netlist = kit_netlist_copy(args.netlist, work / "netlist")
            fault = run(args.netlist, [netlist], args, work / "netlist")
            if fault:
                faults.append(fault)
    except (CheckFailed, OSError) as error:
        faults.append(str(error))

    seconds = time.time() - start
    if faults:
        print(f"reset xcheck FAIL: {faults[0]} ({seconds:.0f} s)")
        return 1
    print(f"reset xcheck PASS: no control output unknown after {RESETS} resets, on {' and '.join(runs)} "
          f"({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
