#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist and hold them to the plan's scan targets."""

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_\d+$")
# Cells that repair may put into a scan path or a clock path, by input and output pin
PASS_THROUGH = [
    (re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$"), "A", "X"),
    (re.compile(r"^sg13g2_inv_\d+$"), "A", "Y"),
    (CLOCK_GATE, "CLK", "GCLK"),
]
CHAINS = 16
PCLK_CHAIN = 15
BALANCE = 0.10

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)?\s*\)")


def plain(name):
    return name.strip().lstrip("\\")


def read_netlist(path):
    """Instances as {name: (master, {pin: net})}, and assign statements as {left: right}."""
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:]
    instances = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "inout", "endmodule", "//")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            aliases[plain(left)] = plain(right)
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        master, name, pins = match.groups()
        connections = {pin: plain(net) for pin, net in CONNECTION.findall(pins) if net}
        instances[plain(name)] = (master, connections)
    return instances, aliases


class Netlist:
    def __init__(self, path):
        self.instances, aliases = read_netlist(path)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            outputs = self.outputs_of(master)
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for left, right in aliases.items():
            self.loads[right].append((None, left))

    @staticmethod
    def outputs_of(master):
        if SCAN_FLOP.match(master):
            return {"Q"}
        for pattern, _, output in PASS_THROUGH:
            if pattern.match(master):
                return {output}
        return {"X", "Y", "Q", "GCLK", "L_LO", "L_HI", "COUT", "S", "A_DOUT", "B_DOUT"}

    def pass_through(self, master):
        for pattern, pin_in, pin_out in PASS_THROUGH:
            if pattern.match(master):
                return pin_in, pin_out
        return None

    def clock_of(self, net):
        """Port at the root of a clock net, through gates and buffers."""
        seen = set()
        while net in self.driver:
            if net in seen:
                return None
            seen.add(net)
            name, _ = self.driver[net]
            master, pins = self.instances[name]
            route = self.pass_through(master)
            if route is None:
                return None
            net = pins.get(route[0])
        return net

    def buffered_from(self, net):
        """Net at the root of a tree of buffers and inverters, and whether it arrives inverted."""
        seen = set()
        inverted = False
        while net in self.driver and net not in seen:
            seen.add(net)
            name, _ = self.driver[net]
            master, pins = self.instances[name]
            if re.match(r"^sg13g2_inv_\d+$", master):
                inverted = not inverted
            elif not re.match(r"^sg13g2_(buf|dlygate\w*)_\d+$", master):
                break
            net = pins.get("A")
        return net, inverted

    def scan_loads(self, net):
        """Scan flops whose SCD the net reaches through buffers, and the ports it reaches."""
        flops, ports, pending = [], [], [net]
        while pending:
            current = pending.pop()
            for name, pin in self.loads.get(current, []):
                if name is None:
                    ports.append(pin)
                    pending.append(pin)
                    continue
                master, pins = self.instances[name]
                if SCAN_FLOP.match(master):
                    if pin == "SCD":
                        flops.append(name)
                    continue
                route = self.pass_through(master)
                if route and pin == route[0] and route[0] != "CLK":
                    pending.append(pins.get(route[1]))
            if current.startswith("scan_out["):
                ports.append(current)
        return flops, ports


def trace(netlist, chain):
    """Flops of one chain in order, the port it ends on, and faults met on the way."""
    faults = []
    flops = []
    seen = set()
    net = f"scan_in[{chain}]"
    while True:
        following, ports = netlist.scan_loads(net)
        if len(following) + len(ports) != 1:
            faults.append(f"chain {chain}: {net} reaches {len(following)} scan inputs and {len(ports)} scan outputs after "
                          f"{len(flops)} flops, not exactly one")
            return flops, None, faults
        if ports:
            return flops, ports[0], faults
        flop = following[0]
        if flop in seen:
            faults.append(f"chain {chain}: loops back to {flop}")
            return flops, None, faults
        seen.add(flop)
        flops.append(flop)
        net = netlist.instances[flop][1].get("Q")
        if net is None:
            faults.append(f"chain {chain}: {flop} drives nothing")
            return flops, None, faults


def check(path):
    netlist = Netlist(path)
    scan_flops = {name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)}
    clock = {name: netlist.clock_of(netlist.instances[name][1].get("CLK")) for name in scan_flops}
    faults = []
    lengths = {}
    owner = defaultdict(list)

    for chain in range(CHAINS):
        flops, end, chain_faults = trace(netlist, chain)
        faults += chain_faults
        lengths[chain] = len(flops)
        for flop in flops:
            owner[flop].append(chain)
        if end is not None and end != f"scan_out[{chain}]":
            faults.append(f"chain {chain}: ends on {end}")
        if flops and "sync_q1" in flops[-1]:
            faults.append(f"chain {chain}: ends on the synchroniser stage {flops[-1]}")
        wanted = "pclk" if chain == PCLK_CHAIN else "vclk"
        strangers = [flop for flop in flops if clock[flop] != wanted]
        if strangers:
            faults.append(f"chain {chain}: {len(strangers)} flops not on {wanted}, such as {strangers[0]} on {clock[strangers[0]]}")
        print(f"check_scan: chain {chain} {wanted} {len(flops)} flops")

    if any(clock[name] == "pclk" for name in scan_flops) and lengths[PCLK_CHAIN] != sum(1 for c in clock.values() if c == "pclk"):
        faults.append(f"chain {PCLK_CHAIN}: holds {lengths[PCLK_CHAIN]} of the "
                      f"{sum(1 for c in clock.values() if c == 'pclk')} pclk flops")
    vclk_lengths = [lengths[chain] for chain in range(CHAINS) if chain != PCLK_CHAIN]
    if min(vclk_lengths) == 0 or max(vclk_lengths) > (1 + BALANCE) * min(vclk_lengths):
        faults.append(f"balance: vclk chains run from {min(vclk_lengths)} to {max(vclk_lengths)} flops, more than "
                      f"{BALANCE:.0%} apart")
    missing = sorted(scan_flops - set(owner))
    if missing:
        faults.append(f"coverage: {len(missing)} scan flops in no chain, such as {missing[0]}")
    doubled = sorted(name for name, chains in owner.items() if len(chains) > 1)
    if doubled:
        faults.append(f"coverage: {len(doubled)} scan flops in more than one chain, such as {doubled[0]}")
    # Every scan flop and every clock gate takes its test enable from scan_en
    for kind, pattern in (("scan flops", SCAN_FLOP), ("clock gates", CLOCK_GATE)):
        strays = sorted(name for name, (master, pins) in netlist.instances.items()
                        if pattern.match(master) and netlist.buffered_from(pins.get("SCE")) != ("scan_en", False))
        if strays:
            faults.append(f"test enable: {len(strays)} {kind} with SCE not on scan_en, such as {strays[0]}")
    gates = sum(1 for master, _ in netlist.instances.values() if CLOCK_GATE.match(master))
    print(f"check_scan: {gates} clock gates")
    print(f"check_scan: {len(scan_flops)} scan flops, vclk chains {min(vclk_lengths)} to {max(vclk_lengths)}, "
          f"pclk chain {lengths[PCLK_CHAIN]}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="stitched Verilog netlist")
    arguments = parser.parse_args()
    faults = check(arguments.netlist)
    for fault in faults:
        print(f"check_scan: FAIL {fault}", file=sys.stderr)
    print("check_scan: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
