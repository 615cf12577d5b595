#!/usr/bin/env python3
"""Compare two GDS files record by record, apart from their dates."""

import argparse
import struct
import sys

# Records that carry the library's and each structure's dates
DATED = {0x01: "BGNLIB", 0x05: "BGNSTR"}
ENDLIB = 0x04


def records(path):
    """Yield (offset, type, body) for each record, dates blanked."""
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    ended = False
    while offset < len(data):
        if ended:
            # Padding after ENDLIB is zeros
            if data[offset:].strip(b"\0"):
                raise ValueError(f"{path}: data after ENDLIB at byte {offset}")
            return
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of {length} bytes at byte {offset} runs past the end")
        body = data[offset + 4:offset + length]
        if kind in DATED:
            body = b""
        yield offset, kind, data[offset + 3], body
        ended = kind == ENDLIB
        offset += length
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    count = 0
    try:
        first = records(args.first)
        second = records(args.second)
        while True:
            a = next(first, None)
            b = next(second, None)
            if a is None and b is None:
                break
            if a is None or b is None:
                longer = args.second if a is None else args.first
                print(f"gds_records: {longer} has more records after record {count}")
                return 1
            if a[1:] != b[1:]:
                print(f"gds_records: record {count} differs (byte {a[0]} of {args.first}, "
                      f"byte {b[0]} of {args.second}, types 0x{a[1]:02x} and 0x{b[1]:02x})")
                return 1
            count += 1
    except (OSError, ValueError) as error:
        print(f"gds_records: {error}")
        return 2

    if count == 0:
        print("gds_records: no records read")
        return 2
    print(f"gds_records: {count} records equal, dates aside")
    return 0


if __name__ == "__main__":
    sys.exit(main())
