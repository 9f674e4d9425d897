#!/usr/bin/env python3
import argparse
import struct
import sys

HEADER = 0x0002
BGNLIB = 0x0102
LIBNAME = 0x0206
BGNSTR = 0x0502
STRNAME = 0x0606
ENDLIB = 0x0400
TIMED_RECORDS = {BGNLIB: "BGNLIB", BGNSTR: "BGNSTR"}
NAME_RECORDS = {LIBNAME, STRNAME}

# The merge writes every header time as zero.
FIXED_TIME = (0, 0, 0, 0, 0, 0)
SHOWN_FAILURES = 10


def show_time(fields):
    year, month, day, hour, minute, second = fields
    return f"{year:04d}-{month:02d}-{day:02d} {hour:02d}:{minute:02d}:{second:02d}"


def read_headers(data):
    """Return the timed records as [kind, name, modified, accessed], or raise ValueError."""
    if len(data) < 4 or struct.unpack_from(">H", data, 2)[0] != HEADER:
        raise ValueError("does not begin with a HEADER record")

    headers = []
    offset = 0
    while True:
        if offset + 4 > len(data):
            raise ValueError(f"truncated, no ENDLIB before byte {len(data)}")
        length, record = struct.unpack_from(">HH", data, offset)
        if length < 4 or length % 2:
            raise ValueError(f"record at byte {offset} has a length of {length}")
        if offset + length > len(data):
            raise ValueError(f"truncated, record at byte {offset} runs past the end")

        if record in TIMED_RECORDS:
            kind = TIMED_RECORDS[record]
            if length != 28:
                raise ValueError(f"{kind} at byte {offset} has {length} bytes, not 28")
            fields = struct.unpack_from(">12h", data, offset + 4)
            headers.append([kind, f"at byte {offset}", fields[:6], fields[6:]])
        elif record in NAME_RECORDS and headers:
            headers[-1][1] = data[offset + 4:offset + length].rstrip(b"\0").decode("ascii", "replace")
        elif record == ENDLIB:
            return headers
        offset += length


def check(path):
    try:
        with open(path, "rb") as handle:
            data = handle.read()
        headers = read_headers(data)
    except (OSError, ValueError) as error:
        print(f"FAIL {path}: {error}")
        print(f"GDS TIMES FAIL: {path} cannot be checked")
        return False
    if not any(kind == "BGNLIB" for kind, *_ in headers):
        print(f"FAIL {path}: no BGNLIB record")
        print(f"GDS TIMES FAIL: {path} cannot be checked")
        return False

    wrong = [header for header in headers if header[2] != FIXED_TIME or header[3] != FIXED_TIME]
    for kind, name, modified, accessed in wrong[:SHOWN_FAILURES]:
        print(f"FAIL {kind} {name}: modified {show_time(modified)}, accessed {show_time(accessed)}")
    if len(wrong) > SHOWN_FAILURES:
        print(f"FAIL {len(wrong) - SHOWN_FAILURES} more records of {path} not at the fixed time")
    if wrong:
        print(f"GDS TIMES FAIL: {len(wrong)} of {len(headers)} records of {path} not at the fixed time")
        return False
    print(f"GDS TIMES PASS: {len(headers)} records of {path} at the fixed time")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    results = [check(path) for path in args.gds]
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
