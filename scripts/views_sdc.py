#!/usr/bin/env python3
"""Turn the written SDC of one corner into the hand-off SDC with numeric port delays."""

import argparse
import re
import sys

REFERENCE = re.compile(r"\s-reference_pin\s+\[get_pins\s+\{([^}]*)\}\]")
PORT_DELAY = re.compile(r"^(set_input_delay|set_output_delay)\s+(-?[0-9.]+)\s+(.*)$")


def commands(path):
    """Each command of the file, joined over its continued lines, with those lines as written."""
    result = []
    joined = ""
    written = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            written.append(line)
            if line.endswith("\\"):
                joined += line[:-1] + " "
                continue
            result.append((joined + line, written))
            joined = ""
            written = []
    if written:
        result.append((joined, written))
    return result


def read_arrivals(path):
    """Reference pin to (clock, early, late), from lines written as Tcl lists."""
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if line.startswith("{"):
                pin, rest = line[1:].split("}", 1)
                fields = [pin] + rest.split()
            pin, clock, early, late = fields
            arrivals[pin] = (clock, float(early), float(late))
    return arrivals


def numeric(line, arrivals):
    """The port delay of a line counted from the clock port instead of a register pin.

    An input launched at the pin's late arrival and an output captured at its
    early arrival are the setup cases; hold takes the other ends."""
    match = PORT_DELAY.match(line)
    reference = REFERENCE.search(line)
    if not match or not reference or reference.group(1) not in arrivals:
        sys.exit(f"views_sdc: cannot make this delay numeric: {line}")
    command, value, rest = match.groups()
    words = rest.split()
    if ("-max" in words) == ("-min" in words):
        sys.exit(f"views_sdc: delay without exactly one of -max and -min: {line}")
    clock, early, late = arrivals[reference.group(1)]
    if f"{{{clock}}}" not in rest:
        sys.exit(f"views_sdc: delay on another clock than its reference pin's ({clock}): {line}")
    setup = "-max" in words
    if command == "set_input_delay":
        delay = float(value) + (late if setup else early)
    else:
        delay = float(value) - (early if setup else late)
    return f"{command} {delay:.4f} {REFERENCE.sub('', rest)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="SDC written by the layout tool")
    parser.add_argument("--arrivals", required=True, help="reference pin, clock, early and late arrival in ns")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    arrivals = read_arrivals(args.arrivals)
    body = []
    shifted = 0
    dropped = 0
    for line, written in commands(args.sdc):
        if line.startswith("# generated-by") or line.startswith("# libraries"):
            continue
        if line.startswith("set_driving_cell"):
            dropped += 1
            continue
        if line.lstrip().startswith("source"):
            sys.exit(f"views_sdc: {args.sdc} sources another file: {line}")
        if REFERENCE.search(line):
            body.append(numeric(line, arrivals))
            shifted += 1
        else:
            body.extend(written)

    if shifted == 0:
        sys.exit(f"views_sdc: no port delay in {args.sdc} counts from a register clock pin")

    header = [
        f"# RSMP constraints, functional mode, {args.corner} corner, with numeric port delays",
        "#",
        "# The block's port budgets count from the clock at its registers. Here",
        "# they count from the clock ports: each delay holds the arrival at this",
        "# corner of the register clock pin that they were taken from. Inputs",
        "# name no driving cell.",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(header + body) + "\n")
    print(f"views_sdc: {shifted} port delays made numeric, {dropped} driving cells left out, wrote {args.out}")


if __name__ == "__main__":
    main()
