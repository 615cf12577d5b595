#!/usr/bin/env python3
"""Write a copy of a SPEF file with every capacitance multiplied by a factor.

The kit's extraction rules are nominal, and sign-off times the slow corner with
their capacitance times 1.12 and the fast corner with it times 0.88. The
layout's repairs read such copies so that they see the slack that sign-off
will see.
"""

import argparse
import os
import sys


def scale(source, target, factor):
    section = None
    for line in source:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            keyword = fields[0]
            if keyword == "*D_NET" and len(fields) == 3:
                section = None
                line = f"*D_NET {fields[1]} {float(fields[2]) * factor:.6g}\n"
            elif keyword in ("*CONN", "*CAP", "*RES", "*INDUC", "*END"):
                section = keyword
        elif section == "*CAP" and len(fields) in (3, 4):
            value = float(fields[-1]) * factor
            line = " ".join(fields[:-1]) + f" {value:.6g}\n"
        target.write(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spef", required=True, help="SPEF file to read")
    parser.add_argument("--out", required=True, help="SPEF file to write")
    parser.add_argument("--factor", required=True, type=float, help="capacitance factor")
    args = parser.parse_args()
    with open(args.spef) as source, open(args.out + ".new", "w") as target:
        scale(source, target, args.factor)
    os.replace(args.out + ".new", args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
