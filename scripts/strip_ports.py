#!/usr/bin/env python3
import argparse
import re
import sys


def strip(text, port):
    name = re.escape(port)
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("no module header found")
    ports = [item.strip() for item in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"port {port} not in the module header")
    kept = ",\n    ".join(item for item in ports if item != port)
    text = text[:header.start(1)] + "\n    " + kept + text[header.end(1):]
    text, declarations = re.subn(rf"^\s*output\s+(\[[^\]]+\]\s*)?{name}\s*;\s*\n", "", text, flags=re.M)
    if declarations != 1:
        sys.exit(f"expected one declaration of output {port}, found {declarations}")
    text = re.sub(rf"^\s*assign\s+{name}(\s*\[\d+\])?\s*=.*?;\s*\n", "", text, flags=re.M)
    # Port buffers drive the port straight from their output pin, which is left open.
    text = re.sub(rf"\(\s*{name}\s*(\[\d+\])?\s*\)", "()", text)
    if re.search(rf"\b{name}\b", text):
        sys.exit(f"{port} is still used in the netlist")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()
    text = open(args.netlist).read()
    for port in args.port:
        text = strip(text, port)
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
