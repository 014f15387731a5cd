#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist and hold them to the block's scan rules."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCK_PORTS = ("core_clk", "pix_clk", "lite_clk")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
PASS_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")


def read_netlist(path, top):
    text = Path(path).read_text()
    match = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        sys.exit(f"no module {top} in {path}")
    body = match.group(1)
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", flags=re.S | re.M)
    for master, name, pins in statement.findall(body):
        if master in ("input", "output", "wire", "inout", "module", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins)}
        instances[name.lstrip("\\")] = (master, connections)
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="mcr")
    parser.add_argument("--chains", type=int, default=16)
    arguments = parser.parse_args()

    instances = read_netlist(arguments.netlist, arguments.top)
    driver = {}
    loads = defaultdict(list)
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def trace_back(net):
        inverted = 0
        for _ in range(256):
            if net not in driver:
                return net, inverted
            name, _pin = driver[net]
            master, connections = instances[name]
            if master.startswith("ICG"):
                net = connections.get("CLK", "")
            elif PASS_CELLS.match(master):
                inverted ^= bool(INVERTING.match(master))
                net = connections.get("A", "")
            else:
                return "", inverted
        return "", inverted

    def scan_successors(net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net):
                found.append(("port", net, inverted))
            for name, pin in loads.get(net, []):
                master, connections = instances[name]
                if master.startswith("SDFH") and pin == "SI":
                    found.append(("flop", name, inverted))
                elif master.startswith("DLL") and pin == "D":
                    found.append(("latch", name, inverted))
                elif PASS_CELLS.match(master) and pin == "A":
                    pending.append((connections.get("Y", ""), inverted ^ bool(INVERTING.match(master))))
        return found

    faults = []
    flops = {name for name, (master, _) in instances.items() if master.startswith("SDFH")}
    latches = {name for name, (master, _) in instances.items() if master.startswith("DLL")}

    # scan enable on every scan flop and clock gate
    for name, (master, connections) in instances.items():
        if master.startswith("SDFH") or master.startswith("ICG"):
            root, inverted = trace_back(connections.get("SE", ""))
            if root != "scan_en" or inverted:
                faults.append(f"SE of {name} does not follow scan_en")

    def domain(name):
        root, _ = trace_back(instances[name][1].get("CLK", ""))
        return root if root in CLOCK_PORTS else f"unknown ({root})"

    # each chain from its input port
    visited = set()
    lengths = []
    lockup_count = 0
    for chain in range(arguments.chains):
        start = f"scan_in[{chain}]"
        members = []
        domains = []
        lockups = 0
        latch = ""
        net = start
        ended = ""
        while True:
            successors = scan_successors(net)
            if len(successors) != 1:
                where = members[-1] if members else start
                ended = f"{len(successors)} scan successors after {where}"
                break
            kind, name, inverted = successors[0]
            if inverted:
                faults.append(f"chain {chain}: an odd number of inverters ahead of {name}")
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    ended = f"reaches {name}"
                break
            if kind == "latch":
                if latch or not domains or domain(name) != domains[-1]:
                    faults.append(f"chain {chain}: lockup latch {name} is not clocked by the flop before it")
                latch = name
                lockups += 1
                net = instances[name][1].get("Q", "")
                continue
            if name in visited:
                ended = f"meets {name} a second time"
                break
            visited.add(name)
            flop_domain = domain(name)
            if domains and flop_domain != domains[-1] and not latch:
                faults.append(f"chain {chain}: {domains[-1]} to {flop_domain} at {name} without a lockup latch")
            if domains and flop_domain == domains[-1] and latch:
                faults.append(f"chain {chain}: lockup latch {latch} inside {flop_domain}")
            latch = ""
            if members and "sync.first[" in members[-1]:
                expected = members[-1].replace("sync.first[", "sync.second[")
                if name != expected:
                    faults.append(f"chain {chain}: synchronizer stage {members[-1]} is followed by {name}")
            members.append(name)
            domains.append(flop_domain)
            net = instances[name][1].get("QN", "")
        if ended:
            faults.append(f"chain {chain}: broken, {ended}")
        if members and "sync.first[" in members[-1]:
            faults.append(f"chain {chain}: ends on synchronizer stage {members[-1]}")
        runs = []
        for flop_domain in domains:
            if runs and runs[-1][0] == flop_domain:
                runs[-1][1] += 1
            else:
                runs.append([flop_domain, 1])
        lengths.append(len(members))
        lockup_count += lockups
        print(f"chain {chain:>2} length {len(members):>5} lockups {lockups} "
              f"inverted {'yes' if len(members) % 2 else 'no'} " + " ".join(f"{d} {n}" for d, n in runs))

    # coverage and balance
    missing = flops - visited
    if missing:
        faults.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chain lengths from {min(lengths)} to {max(lengths)}, more than one flop apart")
    if lockup_count != len(latches):
        faults.append(f"{len(latches)} latches in the netlist, {lockup_count} of them in chains")

    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        print(f"SCAN CHAINS FAIL {len(faults)} faults")
        sys.exit(1)
    print(f"SCAN CHAINS PASS {arguments.chains} chains, {sum(lengths)} flops, {lockup_count} lockup latches")


if __name__ == "__main__":
    main()
