#!/usr/bin/env python3
"""Feed current_density.py broken copies of a real NET.current.csv and expect it to fail on each."""

import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "current_density.py")
SETTINGS = os.path.join(HERE, "..", "flow", "settings.tcl")
sys.path.insert(0, HERE)
import current_density

OVER = 1.5


def run(def_path, paths):
    result = subprocess.run([sys.executable, CHECK, "--def", def_path, *paths], capture_output=True, text=True)
    return result.returncode, result.stdout, result.stderr


def widest_via(def_path, technology, cut):
    """The via with the most cuts on this cut layer in the DEF's VIAS section."""
    widest = None
    with open(def_path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["UNITS"]:
                dbu = float(words[3])
            elif words[:1] == ["VIAS"]:
                for statement in current_density.def_statements(text):
                    via = current_density.def_via(statement, dbu, technology)
                    if via["cut"] == cut and (widest is None or via["cuts"] > widest["cuts"]):
                        widest = via
                break
    if widest is None:
        raise SystemExit(f"current_density_test: {def_path} defines no via on {cut}")
    return widest


def rewrite(source, target, change):
    with open(source) as reading, open(target, "w") as writing:
        for number, line in enumerate(reading, start=1):
            writing.write(change(number, line))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", default="build/signoff/rsmp/ir", help="folder of the IR check's NET.current.csv")
    parser.add_argument("--def", dest="def_path", default="build/flow/7_route/7_route.def")
    parser.add_argument("--work", default="build/current/test", help="folder for the broken copies")
    parser.add_argument("--net", default="VDD")
    args = parser.parse_args()

    source = os.path.join(args.ir, f"{args.net}.current.csv")
    if not os.path.exists(source):
        print(f"current_density_test: FAIL {source} does not exist", file=sys.stderr)
        return 1
    technology = current_density.read_technology(current_density.TECH_LEF)
    settings = open(SETTINGS).read()
    stripe_width = float(re.search(r"(?m)^set top1_width (\S+)", settings).group(1))

    # One TopMetal1 stripe segment and one TopVia2 resistor, each raised to
    # half as much again as its limit
    stripe_line = via_line = None
    with open(source) as text:
        for number, line in enumerate(text, start=1):
            fields = line.strip().split(",")
            if stripe_line is None and fields[0] == fields[3] == "TopMetal1" and fields[1] == fields[4] and fields[2] != fields[5]:
                stripe_line = number
            if via_line is None and {fields[0], fields[3]} == {"TopMetal1", "TopMetal2"}:
                via_line = number
            if stripe_line and via_line:
                break
    if not (stripe_line and via_line):
        print(f"current_density_test: FAIL {source} has no TopMetal1 stripe segment or TopVia2 resistor", file=sys.stderr)
        return 1
    stripe_amperes = OVER * current_density.limit_ma(technology["layers"]["TopMetal1"], stripe_width) * stripe_width / 1e3
    via = widest_via(args.def_path, technology, "TopVia2")
    via_amperes = OVER * current_density.limit_ma(technology["layers"]["TopVia2"], via["cut_area"]) * via["cuts"] / 1e3

    def raised(number, line):
        if number in (stripe_line, via_line):
            fields = line.rstrip("\n").split(",")
            fields[-1] = f"{stripe_amperes if number == stripe_line else via_amperes:.6e}"
            return ",".join(fields) + "\n"
        return line

    def garbled(number, line):
        return "Metal1,10.2300,30.24O0,Metal1\n" if number == 5 else line

    def unknown_layer(number, line):
        return "Metal9" + line[line.index(","):] if number == 2 else line

    def header_only(number, line):
        return line if number == 1 else ""

    if os.path.isdir(args.work):
        shutil.rmtree(args.work)
    cases = []
    for title, change, expected in (
            ("garbled line", garbled, "lines not read"),
            ("unknown layer", unknown_layer, "layer Metal9"),
            ("header alone", header_only, "holds no segments"),
            ("segment and via over the limit", raised, "exceed the LEF limit")):
        folder = os.path.join(args.work, title.replace(" ", "_"))
        os.makedirs(folder)
        target = os.path.join(folder, f"{args.net}.current.csv")
        rewrite(source, target, change)
        cases.append((title, [target], expected))
    empty = os.path.join(args.work, "empty", f"{args.net}.current.csv")
    os.makedirs(os.path.dirname(empty))
    open(empty, "w").close()
    cases.append(("empty file", [empty], "is empty"))
    cases.append(("missing file", [os.path.join(args.work, "missing", f"{args.net}.current.csv")], "does not exist"))

    missed = 0
    for title, paths, expected in cases:
        status, output, errors = run(args.def_path, paths)
        log = os.path.join(args.work, title.replace(" ", "_") + ".log")
        with open(log, "w") as handle:
            handle.write(output + errors)
        refused = status != 0 and "CURRENT DENSITY FAIL" in output and expected in errors
        if refused and title.endswith("over the limit"):
            # Both raised items must show at half as much again as their limit
            stripe = re.search(r"current_density: TopMetal1\s+\d+\s+\d+\s+([\d.]+)", output)
            via = re.search(r"current_density: TopVia2\s+\d+\s+\d+\s+([\d.]+)", output)
            refused = (stripe is not None and abs(float(stripe.group(1)) - 100 * OVER) < 0.5
                       and via is not None and float(via.group(1)) >= 100 * OVER - 0.5)
            print(f"current_density_test: {title}: TopMetal1 at {stripe.group(1) if stripe else '?'}%, "
                  f"TopVia2 at {via.group(1) if via else '?'}%")
        if refused:
            print(f"current_density_test: {title}: refused as expected")
        else:
            print(f"current_density_test: {title}: NOT refused (exit {status})", file=sys.stderr)
            print(errors, file=sys.stderr)
            missed += 1
    if missed:
        print(f"current_density_test: {missed} broken inputs passed", file=sys.stderr)
        return 1
    print("current_density_test: every broken input was refused")
    return 0


if __name__ == "__main__":
    sys.exit(main())
