#!/usr/bin/env python3
import argparse
import re
import sys
from collections import deque

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", default=r"u_regs\.read_data\[0\]")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # drivers and inputs of every cell
    cells = {}
    driver = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells[name] = (master, pins, match.start(1))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                loads[net] = loads.get(net, 0) + 1

    registers = [name for name in cells if re.search(args.register, name)]
    if len(registers) != 1:
        sys.exit(f"{args.netlist}: {len(registers)} registers match {args.register}")
    register = registers[0]

    # nearest inverter before the register's D pin that drives one pin alone, so that one bit changes
    queue = deque([cells[register][1]["D"]])
    seen = set()
    chosen = None
    while queue and chosen is None:
        net = queue.popleft()
        name = driver.get(net)
        if name is None or name in seen:
            continue
        seen.add(name)
        master, pins, _ = cells[name]
        if master.startswith("INV") and loads.get(pins["Y"]) == 1:
            chosen = name
        elif not re.match(r"^(SDF|DFF|DLL|ICG|fakeram)", master):
            queue.extend(net for pin, net in sorted(pins.items()) if pin not in OUTPUT_PINS)
    if chosen is None:
        sys.exit(f"{args.netlist}: no inverter before {register}")

    master, _, start = cells[chosen]
    buffer = re.sub(r"^INV\w*?_ASAP7_75t_", "BUFx2_ASAP7_75t_", master)
    text = text[:start] + buffer + text[start + len(master):]
    with open(args.output, "w") as target:
        target.write(text)
    print(f"{chosen}: {master} made {buffer}, before {register}")


if __name__ == "__main__":
    main()
