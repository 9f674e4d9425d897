#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(inputs, command, environment):
    total = hashlib.sha256()
    total.update(command.encode())
    for name in environment:
        total.update(f"{name}={os.environ.get(name, '')}\n".encode())
    for path in inputs:
        total.update(path.encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--env", nargs="*", default=[])
    if "--" not in sys.argv:
        sys.exit("stage.py: the command follows --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = " ".join(sys.argv[split + 1:])

    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{args.name}: missing input {' '.join(missing)}")

    stamp = digest(args.inputs, command, args.env)
    outputs_present = all(os.path.exists(path) for path in args.outputs)
    if outputs_present and os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            if handle.read().strip() == stamp:
                print(f"{args.name}: inputs unchanged, stage kept")
                return

    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    start = time.time()
    result = subprocess.run(command, shell=True)
    elapsed = time.time() - start
    if result.returncode != 0:
        sys.exit(f"{args.name}: failed after {elapsed:.0f} s (exit {result.returncode})")
    absent = [path for path in args.outputs if not os.path.exists(path)]
    if absent:
        sys.exit(f"{args.name}: did not write {' '.join(absent)}")
    with open(args.stamp, "w") as handle:
        handle.write(stamp + "\n")
    print(f"{args.name}: done in {elapsed:.0f} s")


if __name__ == "__main__":
    main()
