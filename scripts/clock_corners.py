#!/usr/bin/env python3
"""Clock insertion delay, skew and SRAM clock order of one layout at every corner."""

import argparse
import pathlib
import re
import sys

CORNERS = ("slow", "typ", "fast")
CLOCKS = ("vclk", "pclk")

CLOCK_ROW = re.compile(r"^(vclk|pclk)\s+(\d+)((?:\s+-?\d+\.\d+){6})$")
SRAM_ROW = re.compile(r"^(\S+)\s+(-?\d+\.\d+)\s+(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(ok|LATE)$")
SRAM_NO_DATA = re.compile(r"^(\S+)\s+-\s+(\d+)\s+-\s+-\s+no data$")
LATE_COUNT = re.compile(r"^SRAM clocks late or without data: (\d+)$")


class ReportError(Exception):
    pass


def read_report(path, corner):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    lines = [line.rstrip() for line in path.read_text().splitlines()]
    if not lines or lines[0] != f"corner {corner}":
        raise ReportError(f"{path}: first line is not 'corner {corner}'")

    clocks = {}
    srams = {}
    late_count = None
    for number, line in enumerate(lines[1:], start=2):
        if not line or line.startswith("clock ") or line.startswith("sram "):
            continue
        if match := CLOCK_ROW.match(line):
            times = [float(value) for value in match[3].split()]
            clocks[match[1]] = {"sinks": int(match[2]), "mean": times[2], "skew": times[3]}
        elif match := SRAM_ROW.match(line):
            clock, earliest = float(match[2]), float(match[4])
            srams[match[1]] = {"flops": int(match[3]), "lead": earliest - clock, "flag": match[6]}
        elif match := SRAM_NO_DATA.match(line):
            srams[match[1]] = {"flops": int(match[2]), "lead": None, "flag": "no data"}
        elif match := LATE_COUNT.match(line):
            late_count = int(match[1])
        else:
            raise ReportError(f"{path}:{number}: can't parse '{line}'")

    for clock in CLOCKS:
        if clock not in clocks:
            raise ReportError(f"{path}: no {clock} row")
    if late_count is None:
        raise ReportError(f"{path}: no count of late SRAM clocks")
    return clocks, srams, late_count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, type=pathlib.Path, help="folder of slow.rpt, typ.rpt and fast.rpt")
    parser.add_argument("--out", type=pathlib.Path, help="folder for summary.txt (default: the reports folder)")
    parser.add_argument("--srams", type=int, default=20, help="SRAMs the layout must have (default: 20)")
    parser.add_argument("--margin-ns", type=float, default=0.0,
                        help="least time by which each SRAM clock must lead its earliest read flop (default: 0)")
    args = parser.parse_args()

    out = args.out or args.reports
    problems = []
    rows = []
    worst = None

    for corner in CORNERS:
        try:
            clocks, srams, late_count = read_report(args.reports / f"{corner}.rpt", corner)
        except ReportError as error:
            problems.append(str(error))
            rows.append(f"{corner:<6} {'no report':>10}")
            continue

        if len(srams) != args.srams:
            problems.append(f"{corner}: {len(srams)} SRAMs reported, not {args.srams}")
        flagged = sum(1 for sram in srams.values() if sram["flag"] != "ok")
        if flagged != late_count:
            problems.append(f"{corner}: {flagged} SRAMs flagged but the report counts {late_count}")

        corner_worst = None
        for name, sram in srams.items():
            if sram["flag"] == "no data":
                problems.append(f"{corner}: {name} has no clock arrival at its clock pins or read flops")
                continue
            if sram["flag"] == "LATE":
                problems.append(f"{corner}: {name} clock {-sram['lead']:.3f} ns after its earliest read flop")
            elif sram["lead"] < args.margin_ns:
                problems.append(f"{corner}: {name} lead {sram['lead']:.3f} ns below the margin of {args.margin_ns:.3f} ns")
            if corner_worst is None or sram["lead"] < corner_worst[0]:
                corner_worst = (sram["lead"], name)
        if corner_worst and (worst is None or corner_worst[0] < worst[0]):
            worst = (*corner_worst, corner)

        vclk, pclk = clocks["vclk"], clocks["pclk"]
        lead = f"{corner_worst[0]:.3f}" if corner_worst else "-"
        rows.append(f"{corner:<6} {vclk['mean']:10.3f} {vclk['skew']:10.3f} {pclk['mean']:10.3f} {pclk['skew']:10.3f} "
                    f"{len(srams):6d} {lead:>10}")

    lines = [f"{'corner':<6} {'vclk mean':>10} {'vclk skew':>10} {'pclk mean':>10} {'pclk skew':>10} {'srams':>6} "
             f"{'worst lead':>10}", *rows]
    if worst:
        lines.append(f"worst SRAM lead {worst[0]:.3f} ns: {worst[1]} at {worst[2]}")
    lines.append("times in ns; lead is the earliest read flop clock minus the SRAM clock")
    lines += [f"problem: {problem}" for problem in problems]
    lines.append(f"CLOCK CORNERS FAIL: {len(problems)} problem{'s' * (len(problems) > 1)}" if problems else "CLOCK CORNERS PASS")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    out.mkdir(parents=True, exist_ok=True)
    (out / "summary.txt").write_text(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
