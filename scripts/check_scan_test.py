#!/usr/bin/env python3
"""Feed check_scan.py a stitched netlist with one fault each, and expect it to fail on that fault."""

import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "check_scan.py")
sys.path.insert(0, HERE)
import check_scan  # noqa: E402


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def statement_span(text, name):
    written = verilog_name(name)
    start = text.find(" " + written + (" (" if not written.startswith("\\") else "("))
    if start < 0:
        start = text.find(" " + written)
    assert start >= 0, f"no instance {name} in the netlist"
    return start, text.index(";", start)


def raw_pin(text, name, pin):
    start, end = statement_span(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    assert match, f"{name} has no pin {pin}"
    return match.group(1)


def set_pin(text, name, pin, net):
    start, end = statement_span(text, name)
    statement, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda m: f".{pin}({net})", text[start:end], count=1)
    assert count == 1, f"{name} has no pin {pin}"
    return text[:start] + statement + text[end:]


def output_buffer(netlist, chain):
    name, _ = netlist.driver[f"scan_out[{chain}]"]
    return name


def cut_chain(text, netlist, chains):
    # A flop in the middle of chain 3 shifts its own output again
    flop = chains[3][100]
    return set_pin(text, flop, "SCD", raw_pin(text, flop, "Q")), "chain 3:"


def pclk_in_vclk_chain(text, netlist, chains):
    # A pclk flop and a vclk flop change clocks, so each chain holds a stranger
    pclk_flop, vclk_flop = chains[15][10], chains[5][10]
    pclk_net, vclk_net = raw_pin(text, pclk_flop, "CLK"), raw_pin(text, vclk_flop, "CLK")
    text = set_pin(text, pclk_flop, "CLK", vclk_net)
    return set_pin(text, vclk_flop, "CLK", pclk_net), "not on vclk"


def ends_on_synchroniser(text, netlist, chains):
    # The last flop of chain 0 renamed as a synchroniser's first stage
    last = chains[0][-1]
    start, end = statement_span(text, last)
    renamed = text[start:end].replace(verilog_name(last), verilog_name("u_extra_sync.sync_q1"), 1)
    return text[:start] + renamed + text[end:], "synchroniser stage"


def unbalanced(text, netlist, chains):
    # The second half of chain 1 moves to the end of chain 0
    middle = len(chains[1]) // 2
    cut_after, resume = chains[1][middle], chains[1][middle + 1]
    end_0, end_1 = output_buffer(netlist, 0), output_buffer(netlist, 1)
    tail_0, tail_1 = raw_pin(text, end_0, "A"), raw_pin(text, end_1, "A")
    text = set_pin(text, resume, "SCD", tail_0)
    text = set_pin(text, end_0, "A", tail_1)
    return set_pin(text, end_1, "A", raw_pin(text, cut_after, "Q")), "balance:"


def gate_test_enable_tied(text, netlist, chains):
    # One clock gate's test enable on a tie-low net, as synthesis leaves it
    gate = sorted(name for name, (master, _) in netlist.instances.items() if check_scan.CLOCK_GATE.match(master))[0]
    tie = next(name for name, (master, _) in netlist.instances.items() if master.startswith("sg13g2_tielo"))
    return set_pin(text, gate, "SCE", raw_pin(text, tie, "L_LO")), "test enable:"


def main():
    path = sys.argv[1]
    text = open(path).read()
    netlist = check_scan.Netlist(path)
    chains = {chain: check_scan.trace(netlist, chain)[0] for chain in (0, 1, 3, 5, 15)}
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for case in (cut_chain, pclk_in_vclk_chain, ends_on_synchroniser, unbalanced, gate_test_enable_tied):
            broken, expected = case(text, netlist, chains)
            broken_path = os.path.join(folder, case.__name__ + ".v")
            open(broken_path, "w").write(broken)
            result = subprocess.run([sys.executable, CHECK, broken_path], capture_output=True, text=True)
            found = result.returncode == 1 and any(expected in line for line in result.stderr.splitlines())
            print(f"check_scan_test: {case.__name__}: {'refused' if found else 'NOT REFUSED'} (exit {result.returncode})")
            if not found:
                print(result.stdout[-2000:], result.stderr[-2000:])
                failed += 1
    print("check_scan_test: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
