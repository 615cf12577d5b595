#!/usr/bin/env python3
"""Standard-cell power of RSMP with its streams stalled, against its full load."""

import argparse
import json
import math
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)

LIMIT_PCT = 15.0
MIN_ANNOTATED = 0.90
MAX_UNKNOWN = 0.05
SIM_TIMEOUT_S = 1800
POWER_TIMEOUT_S = 1800

BENCH_FILES = ["rtl/rsmp_pkg.sv", "tb/rsmp_tb.sv", "tb/power/rsmp_power_tb.sv"]
BENCH_TOP = "rsmp_power_tb"
DUT_SCOPE = "rsmp_power_tb.bench.dut"

# Windows of the bench runs, by the FIGURE lines that bound them
WINDOWS = [
    ("full", "workload", "full_from_ns", "full_to_ns"),
    ("idle_in", "idle", "idle_in_from_ns", "idle_in_to_ns"),
    ("idle_out", "idle", "idle_out_from_ns", "idle_out_to_ns"),
]

FLOP = re.compile(r"^sg13g2_s?df")


class CheckError(Exception):
    pass


# Netlist

TOKEN = re.compile(r"\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])?"
                   r"|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|[{},]")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.\s*(\w+)\s*\(([^()]*)\)")
DECLARATION = re.compile(r"^(input|output|inout|wire)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)


def plain(name):
    """Name as the simulator's activity file gives it, without escapes."""
    name = name.strip()
    if name.startswith("\\"):
        found = re.match(r"^\\(\S+)\s*(\[\d+\])?$", name)
        return found.group(1) + (found.group(2) or "")
    return re.sub(r"\s+", "", name)


def read_netlist(path):
    """Cells as [(master, name, [(pin, net or constant)])], one pin bit a row, and the port bits."""
    text = open(path).read()
    start = text.index(";", text.index("module")) + 1
    vectors = {}
    cells = []
    ports = []
    for statement in text[start:text.rindex("endmodule")].split(";"):
        statement = re.sub(r"//[^\n]*", "", statement).strip()
        if not statement:
            continue
        declared = DECLARATION.match(statement)
        if declared:
            kind, high, low, names = declared.groups()
            for name in names.split(","):
                if high is not None:
                    vectors[plain(name)] = (int(high), int(low))
                if kind != "wire":
                    ports.extend(expand(name, vectors))
            continue
        if statement.startswith("assign"):
            continue
        found = INSTANCE.match(statement)
        if not found:
            raise CheckError(f"netlist statement not understood: {statement[:80]}")
        master, name, body = found.groups()
        pins = []
        for pin, expression in CONNECTION.findall(body):
            bits = expand(expression, vectors)
            if len(bits) == 1:
                pins.append((pin, bits[0]))
            else:
                pins.extend((f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits))
        cells.append((master, plain(name), pins))
    return cells, ports


def expand(expression, vectors):
    """Bits of a connection, most significant first; constants as '0' or '1'."""
    bits = []
    for token in TOKEN.findall(expression):
        if token in "{},":
            continue
        if "'" in token:
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            digits = value[1:].replace("_", "")
            width = int(size) if size else 32
            number = int(digits, base) if re.fullmatch(r"[0-9a-fA-F]+", digits) else None
            bits.extend("x" if number is None else str((number >> bit) & 1) for bit in range(width - 1, -1, -1))
            continue
        name = plain(token)
        ranged = re.match(r"^(.*)\[(\d+):(\d+)\]$", name)
        if ranged:
            base, high, low = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
            step = -1 if high >= low else 1
            bits.extend(f"{base}[{bit}]" for bit in range(high, low + step, step))
        elif name in vectors:
            high, low = vectors[name]
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        else:
            bits.append(name)
    return bits


# Activity

SAIF_NET = re.compile(r"^\((\S+)((?:\s*\((?:T0|T1|TX|TC|IG)\s+\d+\))+)\)\s*$")


def read_activity(path):
    """Net records of the simulator's activity file, with its duration in picoseconds."""
    nets = {}
    duration = None
    scale = None
    with open(path) as text:
        for line in text:
            line = line.strip()
            if line.startswith("(DURATION"):
                duration = int(line.split()[1].rstrip(")"))
            elif line.startswith("(TIMESCALE"):
                scale = line[len("(TIMESCALE"):].rstrip(")").replace(" ", "")
            else:
                found = SAIF_NET.match(line)
                if found:
                    values = dict((key, int(value)) for key, value in re.findall(r"\((\w+)\s+(\d+)\)", found.group(2)))
                    nets[found.group(1).replace("\\", "")] = values
    if scale != "1ps":
        raise CheckError(f"{path}: time scale {scale}, expected 1 ps")
    if duration is None or not nets:
        raise CheckError(f"{path}: no duration or no nets")
    return nets, duration


def escape(name):
    """Name for the power tool's activity reader, which takes brackets, dots and dollars as they are."""
    return re.sub(r"([\s()\\\"])", r"\\\1", name)


# The simulator records the nets of the flat netlist, and the power tool's
# reader annotates only ports and instance pins, so each net's record is given
# to every pin on that net.
def write_pin_activity(cells, ports, nets, duration, path, ungated=False):
    """Activity of every connected cell pin, taken from its net, in a file the power tool reads."""
    missing = set()
    pins = 0
    with open(path, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
        out.write(f"(TIMESCALE 1 ps)\n(DURATION {duration})\n(INSTANCE rsmp\n(NET\n")
        for name in ports:
            if name in nets:
                out.write(f"({escape(name)} {record(nets[name])})\n")
        out.write(")\n")
        for master, cell, connections in cells:
            rows = []
            for pin, net in connections:
                if net in ("0", "1"):
                    values = {"T0": duration, "T1": 0, "TX": 0, "TC": 0}
                    if net == "1":
                        values = {"T0": 0, "T1": duration, "TX": 0, "TC": 0}
                elif ungated and pin == "CLK" and FLOP.match(master):
                    values = nets["vclk"]
                elif net in nets:
                    values = nets[net]
                else:
                    missing.add(net)
                    continue
                rows.append(f"({escape(pin)} {record(values)})")
            if rows:
                pins += len(rows)
                out.write(f"(INSTANCE {escape(cell)}\n(NET\n" + "\n".join(rows) + "\n)\n)\n")
        out.write(")\n)\n")
    return pins, missing


def record(values):
    return " ".join(f"({key} {values.get(key, 0)})" for key in ("T0", "T1", "TX", "TC"))


# Runs

def run(command, log, timeout, environment=None):
    start = time.time()
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, shell=True, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT,
                                    timeout=timeout, env=environment)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{os.path.basename(log)}: no end after {timeout} s")
    return result.returncode, time.time() - start


def simulate(args, netlist, test, log, activity=None, window=None):
    files = " ".join(shlex.quote(path) for path in [BENCH_FILES[0], netlist] + BENCH_FILES[1:])
    plusargs = f"+test={test}"
    if args.period_ns:
        plusargs += f" +period_ns={args.period_ns}"
    command = args.sim.format(files=files, top=BENCH_TOP, plusargs=plusargs)
    if activity:
        from_ns, to_ns = window
        # Stop a little after the printed end, which is rounded to 0.1 ns
        command += f" +power_stop_ns={to_ns + 0.1:.1f} "
        command += args.sim_activity.format(activity=shlex.quote(activity), scope=DUT_SCOPE,
                                            from_ps=round(from_ns * 1000))
    status, seconds = run(command, log, SIM_TIMEOUT_S)
    text = open(log, errors="replace").read()
    if status != 0:
        raise CheckError(f"{os.path.basename(log)}: simulation exit {status}: {last_lines(text)}")
    if "BENCH FAIL" in text:
        raise CheckError(f"{os.path.basename(log)}: the bench failed: "
                         + next(line for line in text.splitlines() if "BENCH FAIL" in line))
    if activity is None and "BENCH PASS" not in text:
        raise CheckError(f"{os.path.basename(log)}: no BENCH PASS")
    if activity is not None and "POWER STOP" not in text:
        raise CheckError(f"{os.path.basename(log)}: the run ended before the window closed")
    return text, seconds


def netlist_lanes(ports):
    """Lane count of a netlist, from the width of its video-in valid."""
    return sum(1 for port in ports if port == "vin_tvalid" or port.startswith("vin_tvalid["))


def bench_period(text, lanes, log):
    """The vclk period of a bench run, which must have been built for the netlist's lane count."""
    found = re.search(r"^run \S+ seed \d+ vclk ([0-9.]+) ns lanes (\d+)", text, re.M)
    if not found:
        raise CheckError(f"{log}: no vclk period and lane count")
    if int(found.group(2)) != lanes:
        raise CheckError(f"{log}: the bench was built for {found.group(2)} lanes and the netlist has {lanes}, "
                         f"so RSMP_LANES of the simulation command is wrong")
    return float(found.group(1))


def last_lines(text):
    return " | ".join(text.strip().splitlines()[-3:])


def figures(text):
    return dict((name, float(value)) for name, value in re.findall(r"^FIGURE (\w+) ([-0-9.]+)\s*$", text, re.M))


def power(args, layout):
    """Design and SRAM power of every window, with the count of pins that each window's activity reached."""
    names = [name for name, _, _, _ in WINDOWS]
    for name in names:
        for stale in (f"power_{name}.json", f"power_{name}_srams.json"):
            if os.path.exists(os.path.join(args.out, stale)):
                os.remove(os.path.join(args.out, stale))
    environment = dict(os.environ, POWER_DIR=os.path.abspath(args.out), POWER_WINDOWS=" ".join(names),
                       PDK_IHP=args.pdk_ihp, FLOW_HOME=args.flow_home, **layout)
    log = os.path.join(args.out, "power.log")
    command = f"{args.openroad} -exit -no_init -threads 4 {shlex.quote(os.path.join(HERE, 'idle_power.tcl'))}"
    status, seconds = run(command, log, POWER_TIMEOUT_S, environment)
    text = open(log, errors="replace").read()
    errors = [line for line in text.splitlines() if re.match(r"^\[?(ERROR|Error)", line)]
    if status != 0 or errors:
        raise CheckError(f"power.log: exit {status}: {(errors or [last_lines(text)])[0]}")
    reports = {}
    for name in names:
        counts = re.search(rf"^POWER {name} annotated (\d+) unannotated (\d+)\s*$", text, re.M)
        if not counts:
            raise CheckError(f"power.log: no annotation count for {name}")
        annotated, unannotated = (int(value) for value in counts.groups())
        design = os.path.join(args.out, f"power_{name}.json")
        macros = os.path.join(args.out, f"power_{name}_srams.json")
        total = total_w(read_json(design).get("Total"), design)
        srams = [total_w(row, macros) for row in read_json(macros)]
        reports[name] = (total, srams, annotated, annotated + unannotated)
    return reports, seconds


def read_json(path):
    # Instance names come with backslashes before brackets, which JSON does not allow
    try:
        return json.loads(open(path).read().replace("\\", "\\\\"))
    except (OSError, ValueError) as error:
        raise CheckError(f"{path}: {error}")


def total_w(row, path):
    try:
        value = float(row["total"])
    except (KeyError, TypeError, ValueError):
        raise CheckError(f"{path}: a row without a total")
    if not math.isfinite(value):
        raise CheckError(f"{path}: total {value}")
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/flow/7_route/7_route.v", help="netlist to simulate")
    parser.add_argument("--def", dest="def_path", default="build/flow/7_route/7_route.def",
                        help="layout of that netlist")
    parser.add_argument("--spef", default="build/flow/7_route/7_route.spef", help="parasitics of that layout")
    parser.add_argument("--no-layout", action="store_true", help="read the netlist alone, without DEF or SPEF")
    parser.add_argument("--out", default="build/power", help="folder of logs, activity and reports")
    parser.add_argument("--sim", default=os.environ.get("POWER_SIM"), help="simulation command, with fields in braces")
    parser.add_argument("--sim-activity", default=os.environ.get("POWER_SIM_ACTIVITY"),
                        help="options that write activity, with fields in braces")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--pdk-ihp", default=os.environ.get("PDK_IHP", "/opt/pdk/ihp-sg13g2"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--period-ns", type=float,
                        help="vclk period of the bench runs (default: the bench's own, stepping 1's)")
    parser.add_argument("--ungated-idle", action="store_true",
                        help="the check's own test: every flop clock in the idle windows runs as vclk does")
    args = parser.parse_args()
    for name in ("netlist", "def_path", "spef", "out"):
        setattr(args, name, os.path.abspath(getattr(args, name)))

    os.makedirs(args.out, exist_ok=True)
    results = []
    try:
        result = measure(args, results)
    except CheckError as error:
        result = None
        results.append(f"idle_power: FAIL {error}")
    except Exception as error:
        result = None
        results.append(f"idle_power: FAIL {type(error).__name__}: {error}")
    for line in results:
        print(line)
    with open(os.path.join(args.out, "idle_power.txt"), "w") as out:
        out.write("\n".join(results) + "\n")
    verdict = "IDLE POWER PASS" if result else "IDLE POWER FAIL"
    print(verdict)
    with open(os.path.join(args.out, "idle_power.txt"), "a") as out:
        out.write(verdict + "\n")
    return 0 if result else 1


def measure(args, results):
    if not args.sim or not args.sim_activity:
        raise CheckError("no simulation command (--sim and --sim-activity, or POWER_SIM and POWER_SIM_ACTIVITY)")
    netlist = args.netlist
    if not os.path.exists(netlist):
        raise CheckError(f"no netlist {netlist}")
    layout = {"POWER_NETLIST": netlist}
    if not args.no_layout:
        for path in (args.def_path, args.spef):
            if not os.path.exists(path):
                raise CheckError(f"no {path}; give --no-layout to read the netlist with pin loads alone")
        layout.update(POWER_DEF=args.def_path, POWER_SPEF=args.spef)
    else:
        results.append("idle_power: netlist without layout, so wire loads are missing and every figure is an estimate")
    inputs = {path: os.path.getmtime(path) for path in layout.values()}

    # Bench runs on the netlist, for the windows and a clean pass
    cells, ports = read_netlist(netlist)
    lanes = netlist_lanes(ports)
    windows = {}
    periods = set()
    for test in ("workload", "idle"):
        text, seconds = simulate(args, netlist, test, os.path.join(args.out, f"sim_{test}.log"))
        results.append(f"idle_power: bench run {test} at {lanes} lanes passed in {seconds:.0f} s")
        period = bench_period(text, lanes, f"sim_{test}.log")
        periods.add(period)
        found = figures(text)
        for name, run_test, start, end in WINDOWS:
            if run_test != test:
                continue
            if start not in found or end not in found:
                raise CheckError(f"sim_{test}.log: no FIGURE {start} or {end}")
            if found[end] - found[start] < 100 * period:
                raise CheckError(f"window {name} lasts {found[end] - found[start]:.1f} ns, too short to measure")
            windows[name] = (found[start], found[end])
    if len(periods) != 1:
        raise CheckError(f"the bench runs differ in vclk period: {sorted(periods)}")
    vclk_ns = periods.pop()
    if args.period_ns and abs(vclk_ns - args.period_ns) > 0.0005:
        raise CheckError(f"the bench ran vclk at {vclk_ns} ns, not the {args.period_ns} ns asked for")
    results.append(f"idle_power: vclk at {vclk_ns} ns ({1e3 / vclk_ns:.2f} MHz) in every bench run")

    # Activity inside each window
    pin_counts = {}
    for name, test, _, _ in WINDOWS:
        window = windows[name]
        saif = os.path.join(args.out, f"activity_{name}.saif")
        if os.path.exists(saif):
            os.remove(saif)
        text, seconds = simulate(args, netlist, test, os.path.join(args.out, f"sim_{name}.log"), saif, window)
        if name != "full":
            again = figures(text)
            if abs(again.get(f"{name}_from_ns", -1) - window[0]) > 0.05:
                raise CheckError(f"sim_{name}.log: the window moved from {window[0]} ns")
        if not os.path.exists(saif):
            raise CheckError(f"sim_{name}.log: no activity written")
        nets, duration = read_activity(saif)
        expected = (window[1] - window[0]) * 1000
        if abs(duration - expected - 100) > 200:
            raise CheckError(f"{saif}: lasts {duration} ps, the window {expected:.0f} ps")
        cycles = duration / (vclk_ns * 1000)
        clock = nets.get("vclk", {}).get("TC", 0)
        if abs(clock - 2 * cycles) > 4:
            raise CheckError(f"{saif}: vclk toggles {clock} times in {cycles:.0f} cycles")
        ungated = args.ungated_idle and name != "full"
        pin_counts[name], missing = write_pin_activity(cells, ports, nets, duration,
                                                       os.path.join(args.out, f"pins_{name}.saif"), ungated)
        if ungated:
            results.append(f"idle_power: {name}: every flop clock given the activity of vclk, as a test")
        if missing:
            results.append(f"idle_power: {name}: {len(missing)} nets of the netlist have no activity, "
                           f"such as {sorted(missing)[0]}")
        toggles = sum(values.get("TC", 0) for values in nets.values())
        unknown = sum(values.get("TX", 0) for values in nets.values()) / (len(nets) * duration)
        results.append(f"idle_power: {name}: {window[0]:.1f} to {window[1]:.1f} ns, {cycles:.0f} cycles, "
                       f"{len(nets)} nets, {toggles / cycles:.0f} toggles a cycle, {100 * unknown:.2f}% of net time "
                       f"unknown, simulated in {seconds:.0f} s")
        if unknown > MAX_UNKNOWN:
            raise CheckError(f"{name}: {100 * unknown:.1f}% of net time is unknown, over {100 * MAX_UNKNOWN:.0f}%")

    # Power at the typical corner
    if len(set(pin_counts.values())) != 1:
        raise CheckError(f"the windows' activity reaches different pin counts: {pin_counts}")
    reports, seconds = power(args, layout)
    results.append(f"idle_power: power of the three windows analysed in {seconds:.0f} s")
    for path, stamp in inputs.items():
        if os.path.getmtime(path) != stamp:
            raise CheckError(f"{path} was rewritten while the check ran")
    cell_power = {}
    for name, _, _, _ in WINDOWS:
        design_w, srams, annotated, pins = reports[name]
        share = annotated / max(1, pins)
        if share < MIN_ANNOTATED:
            raise CheckError(f"{name}: {annotated} of {pins} pins annotated ({100 * share:.1f}%), "
                             f"under {100 * MIN_ANNOTATED:.0f}%")
        if not srams:
            raise CheckError(f"{name}: no SRAM macro in the power report")
        sram_w = sum(srams)
        cell_power[name] = design_w - sram_w
        results.append(f"idle_power: {name}: {100 * share:.1f}% of pins annotated, total {1e3 * design_w:.3f} mW, "
                       f"SRAMs {1e3 * sram_w:.3f} mW ({len(srams)} macros), standard cells "
                       f"{1e3 * cell_power[name]:.3f} mW")
        results.append(f"FIGURE stdcell_{name}_mw {1e3 * cell_power[name]:.3f}")
        results.append(f"FIGURE sram_{name}_mw {1e3 * sram_w:.3f}")

    if cell_power["full"] <= 0:
        raise CheckError("no standard-cell power at full load")
    passed = True
    for name in ("idle_in", "idle_out"):
        share = 100 * cell_power[name] / cell_power["full"]
        results.append(f"FIGURE {name}_pct {share:.2f}")
        if share > LIMIT_PCT:
            passed = False
            results.append(f"idle_power: FAIL {name} at {share:.2f}% of full load, over {LIMIT_PCT:.0f}%")
    return passed


if __name__ == "__main__":
    sys.exit(main())
