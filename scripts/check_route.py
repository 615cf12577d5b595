#!/usr/bin/env python3
"""Hold the routed stage to the CI bars: slack, slew, capacitance and fanout, router DRC, antennas and unrouted
nets."""

import argparse
import os
import re
import sys

# Own pending keys that let a routed miss stand
PENDING_KEYS = {
    "setup": "routed_setup",
    "hold": "routed_hold",
    "drc": "routed_drc",
    "antenna": "routed_antenna",
    "unrouted": "routed_unrouted",
    "electrical": "routed_electrical",
}

SUMMARY = re.compile(
    r"^(\S+) (\S+) (slow|fast)\s+(setup|hold)\s+WNS\s+(\S+) ns\s+TNS\s+(\S+) ns\s+failing endpoints (\d+)$")


def read_pending(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def read_summary(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = SUMMARY.match(line)
            if not match:
                raise ValueError(f"{path}: unparsed line: {line}")
            stage, period, corner, check, worst, total, count = match.groups()
            rows.append((corner, check, float(worst), float(total), int(count)))
    if {(row[0], row[1]) for row in rows} != {("slow", "setup"), ("slow", "hold"), ("fast", "hold")}:
        raise ValueError(f"{path}: expected slow setup, slow hold and fast hold")
    return rows


ELECTRICAL_TITLE = re.compile(r"^max (slew|capacitance|fanout)$")
ELECTRICAL_HEADER = re.compile(r"^Pin\s+Limit\s+(Slew|Cap|Fanout)\s+Slack$")
ELECTRICAL_ROW = re.compile(r"^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \((VIOLATED|MET)\)$")


def electrical_violations(path):
    """Rows of report_check_types -violators; a file with no violation is empty."""
    rows = []
    kind = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.strip() or set(line.strip()) == {"-"} or ELECTRICAL_HEADER.match(line):
                continue
            title = ELECTRICAL_TITLE.match(line)
            if title:
                kind = title.group(1)
                continue
            row = ELECTRICAL_ROW.match(line)
            if not row or kind is None:
                raise ValueError(f"{path}: unparsed line: {line}")
            if row.group(5) == "VIOLATED":
                rows.append(f"{kind} {row.group(1)} {row.group(3)} against {row.group(2)}")
    return rows


def router_violations(log_path):
    counts = re.findall(r"Number of violations = (\d+)", open(log_path).read())
    if not counts:
        raise ValueError(f"{log_path}: no violation count from the router")
    return int(counts[-1])


def antenna_violations(log_path):
    # The antenna report file is empty when nothing fails, so the log's last
    # summary of check_antennas is read
    text = open(log_path).read()
    nets = re.findall(r"Found (\d+) net violations", text)
    pins = re.findall(r"Found (\d+) pin violations", text)
    if not nets or not pins:
        raise ValueError(f"{log_path}: no antenna summary")
    return int(nets[-1]) + int(pins[-1])


def unrouted_nets(path):
    match = re.search(r"^unrouted nets: (\d+)$", open(path).read(), re.M)
    if not match:
        raise ValueError(f"{path}: no unrouted count")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="build/flow/7_route")
    parser.add_argument("--period", default="6.734")
    parser.add_argument("--log", default="route.log")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    reports = os.path.join(args.stage, "reports")
    pending = read_pending(args.pending)
    misses = []
    try:
        for corner, check, worst, total, count in read_summary(os.path.join(reports, f"summary_{args.period}.rpt")):
            print(f"{corner} {check}: WNS {worst:.3f} ns, TNS {total:.3f} ns, {count} failing endpoints")
            if worst < 0:
                misses.append((check, f"{corner} {check} WNS {worst:.3f} ns"))
        drc = router_violations(os.path.join(args.stage, args.log))
        antennas = antenna_violations(os.path.join(args.stage, args.log))
        unrouted = unrouted_nets(os.path.join(reports, "unrouted.rpt"))
        electrical = electrical_violations(os.path.join(reports, f"electrical_{args.period}.rpt"))
    except (OSError, ValueError) as error:
        print(f"ROUTE CHECK FAIL: {error}")
        return 1

    print(f"router violations {drc}, antenna violations {antennas}, unrouted nets {unrouted}")
    for name, count in (("drc", drc), ("antenna", antennas), ("unrouted", unrouted)):
        if count:
            misses.append((name, f"{count} {name} violations"))

    print(f"slew, capacitance and fanout violations {len(electrical)}")
    for text in electrical:
        misses.append(("electrical", text))

    failed = False
    for kind, text in misses:
        if PENDING_KEYS[kind] in pending:
            print(f"listed in pending ({PENDING_KEYS[kind]}): {text}")
        else:
            print(f"not listed in pending: {text}")
            failed = True
    print("ROUTE CHECK FAIL" if failed else "ROUTE CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
