#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a stitched netlist in the simulator."""

import argparse
import os
import re
import resource
import shlex
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
BENCH = os.path.join(os.path.dirname(HERE), "tb", "scan", "rsmp_scan_tb.sv")
sys.path.insert(0, HERE)
import check_scan  # noqa: E402

CHAINS = check_scan.CHAINS
STITCHED = re.compile(r"^stitch: chain (\d+) has (\d+) flops")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\]\s*)?(\w+)\s*;", re.M)
CHAIN_LINE = re.compile(r"SCAN chain (\d+)( FAIL)?:")
# Ports that the bench drives or reads itself
BENCH_PORTS = {"vclk", "pclk", "vrst_n", "prst_n", "test_mode", "scan_en", "scan_in", "scan_out"}

# Faults of the self-test: two neighbours in one chain swap their scan
# inputs, which drops the first of them from the chain, and a flop of another
# chain shifts its own output again, which cuts that chain
SWAP_CHAIN = 7
CUT_CHAIN = 11


def chain_lengths(path):
    lengths = {}
    with open(path) as log:
        for line in log:
            found = STITCHED.match(line)
            if found:
                lengths[int(found.group(1))] = int(found.group(2))
    missing = [chain for chain in range(CHAINS) if chain not in lengths]
    if missing:
        raise SystemExit(f"scan_shift: FAIL {path} gives no length for chains {missing}")
    return [lengths[chain] for chain in range(CHAINS)]


def module_header(text):
    """Module name and port declarations, read up to the first wire."""
    start = text.index("module")
    name = re.match(r"module\s+(\w+)", text[start:]).group(1)
    first_wire = re.compile(r"^\s*wire\b", re.M).search(text, start)
    end = first_wire.start() if first_wire else len(text)
    ports = [(direction, (width or "").replace(" ", ""), port) for direction, width, port in PORT.findall(text[start:end])]
    return name, ports


def bench_include(module, ports, lengths, netlist):
    names = {port for _, _, port in ports}
    absent = sorted(BENCH_PORTS - names)
    if absent:
        raise SystemExit(f"scan_shift: FAIL the netlist has no ports {absent}")
    lines = [
        f"// Written by scripts/scan_shift.py for {netlist}",
        "",
        f"localparam int CHAINS = {CHAINS};",
        "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(length) for length in lengths) + "};",
        "",
    ]
    for direction, width, port in ports:
        if port in BENCH_PORTS:
            continue
        if direction == "input":
            lines.append(" ".join(filter(None, ["logic", width, port, "= '0;"])))
        else:
            lines.append(" ".join(filter(None, ["wire", width, port])) + ";")
    lines.append("")
    lines.append(f"{module} dut (")
    lines.append(",\n".join(f"  .{port}({port})" for _, _, port in ports))
    lines.append(");")
    return "\n".join(lines) + "\n"


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def instance_span(text, name):
    written = verilog_name(name)
    found = re.search(r"\s" + re.escape(written) + r"\s*\(", text)
    if not found:
        raise SystemExit(f"scan_shift: FAIL no instance {name} in the netlist")
    return found.start(), text.index(";", found.start())


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    found = re.search(r"\." + pin + r"\s*\(([^()]*)\)", text[start:end])
    if not found:
        raise SystemExit(f"scan_shift: FAIL {name} has no pin {pin}")
    return found.group(1)


def connect(text, name, pin, net):
    start, end = instance_span(text, name)
    statement, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", lambda _: f".{pin}({net})", text[start:end], count=1)
    if count != 1:
        raise SystemExit(f"scan_shift: FAIL {name} has no pin {pin}")
    return text[:start] + statement + text[end:]


def faulty_copy(path, target):
    netlist = check_scan.Netlist(path)
    text = open(path).read()

    swap_flops = check_scan.trace(netlist, SWAP_CHAIN)[0]
    first, second = swap_flops[len(swap_flops) // 2], swap_flops[len(swap_flops) // 2 + 1]
    first_net, second_net = pin_net(text, first, "SCD"), pin_net(text, second, "SCD")
    text = connect(text, first, "SCD", second_net)
    text = connect(text, second, "SCD", first_net)

    cut_flops = check_scan.trace(netlist, CUT_CHAIN)[0]
    cut = cut_flops[len(cut_flops) // 2]
    text = connect(text, cut, "SCD", pin_net(text, cut, "Q"))

    with open(target, "w") as copy:
        copy.write(text)
    print(f"scan_shift: faulty copy {target}: chain {SWAP_CHAIN} swaps the scan inputs of {first} and {second}, "
          f"chain {CUT_CHAIN} is cut at {cut}")
    return {SWAP_CHAIN, CUT_CHAIN}


def simulate(command, file_list, log_path, timeout):
    started = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(shlex.split(command) + [file_list], stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    seconds = time.monotonic() - started
    peak_mb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024
    return status, seconds, peak_mb


def read_result(log_path):
    text = open(log_path, errors="replace").read()
    chains = {}
    for line in text.splitlines():
        found = CHAIN_LINE.search(line)
        if found:
            chains[int(found.group(1))] = not found.group(2)
    verdicts = list(re.finditer(r"^.*\bSCAN (PASS|FAIL)\b.*$", text, re.M))
    if not verdicts:
        return chains, None, ""
    return chains, verdicts[-1].group(1), verdicts[-1].group(0).strip()


def run_bench(netlist, folder, lengths, arguments):
    """Bench files for one netlist, its run, and the chains that failed (None where the run gave no answer)."""
    os.makedirs(folder, exist_ok=True)
    with open(netlist) as source:
        module, ports = module_header(source.read(200000))
    with open(os.path.join(folder, "scan_dut.svh"), "w") as include:
        include.write(bench_include(module, ports, lengths, netlist))
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as files:
        files.write(f"+incdir+{os.path.abspath(folder)}\n{os.path.abspath(netlist)}\n{BENCH}\n")

    log_path = os.path.join(folder, "scan.log")
    status, seconds, peak_mb = simulate(arguments.simulator, file_list, log_path, arguments.timeout)
    chains, verdict, last = read_result(log_path)
    print(f"scan_shift: {netlist}: simulation {seconds:.0f} s, peak {peak_mb:.0f} MB, exit {status}")
    print(f"scan_shift: {last or 'no verdict in ' + log_path}")

    problems = []
    if status is None:
        problems.append(f"{netlist}: no result within {arguments.timeout} s")
    elif status not in (0, 1):
        problems.append(f"{netlist}: the simulator ended with exit {status}")
    if sorted(chains) != list(range(CHAINS)):
        problems.append(f"{netlist}: the log reports chains {sorted(chains)}, not all {CHAINS}")
    failing = {chain for chain, passed in chains.items() if not passed}
    if verdict is None:
        problems.append(f"{netlist}: no SCAN PASS or SCAN FAIL line")
    elif (verdict == "PASS") != (status == 0) or (verdict == "PASS") == bool(failing):
        problems.append(f"{netlist}: SCAN {verdict} with exit {status} and failing chains {sorted(failing)}")
    return (None if problems else failing), problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="stitched Verilog netlist")
    parser.add_argument("--stitch-log", required=True, help="log of the stitching step, with each chain's length")
    parser.add_argument("--out", required=True, help="folder for the bench, its file list and the log")
    parser.add_argument("--simulator", required=True, help="simulator command; the file list is added at its end")
    parser.add_argument("--faulty", action="store_true",
                        help="also run a copy with two chain faults, which must fail on those chains alone")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds before a run counts as failed")
    arguments = parser.parse_args()

    lengths = chain_lengths(arguments.stitch_log)
    print(f"scan_shift: chain lengths {lengths} from {arguments.stitch_log}")

    failing, problems = run_bench(arguments.netlist, os.path.join(arguments.out, "netlist"), lengths, arguments)
    if failing:
        problems.append(f"chains {sorted(failing)} failed")

    if arguments.faulty:
        # The faulty copy is judged against the plain netlist's own result, so
        # that a fault already in the netlist neither hides nor fakes a refusal
        problems = []
        faulty_folder = os.path.join(arguments.out, "faulty")
        os.makedirs(faulty_folder, exist_ok=True)
        faulty_netlist = os.path.join(faulty_folder, "rsmp_faulty.v")
        faults = faulty_copy(arguments.netlist, faulty_netlist)
        faulty_failing, faulty_problems = run_bench(faulty_netlist, faulty_folder, lengths, arguments)
        problems += faulty_problems
        if failing is None:
            problems.append("the plain netlist gave no result to compare with")
        elif failing & faults:
            problems.append(f"chains {sorted(failing & faults)} already fail on the plain netlist")
        elif faulty_failing is not None and faulty_failing != failing | faults:
            problems.append(f"the faulty copy fails chains {sorted(faulty_failing)}, where "
                            f"{sorted(failing | faults)} were expected")

    own_mb = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f"scan_shift: this script peaked at {own_mb:.0f} MB")
    for problem in problems:
        print(f"scan_shift: FAIL {problem}", file=sys.stderr)
    if problems:
        print("scan_shift: FAIL")
    elif arguments.faulty:
        print("scan_shift: PASS (the faulty copy was refused on its faults alone)")
    else:
        print("scan_shift: PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
