#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import os
import re
import sys
import zlib
import struct

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){},.;:\[\]]")
KEYWORDS = {"input", "output", "inout", "wire"}
FLOP_PREFIXES = ("SDFH", "DFF", "DHL", "DLL", "ASYNC")
BUFFER_PREFIXES = ("BUF", "HB", "INV", "CKINVDC")
CLOCKS = ("core_clk", "lite_clk", "pix_clk")


# netlist

def tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word


def read_netlist(path):
    stream = list(tokens(path))
    position = stream.index(";", stream.index("module")) + 1
    ports = {}
    instances = {}

    def take():
        nonlocal position
        word = stream[position]
        position += 1
        return word

    def net_name():
        word = take()
        if position < len(stream) and stream[position] == "[":
            take()
            index = take()
            take()
            word = f"{word}[{index}]"
        return word

    while position < len(stream):
        word = take()
        if word == "endmodule":
            break
        if word in KEYWORDS:
            width = None
            if stream[position] == "[":
                take()
                high = int(take())
                take()
                low = int(take())
                take()
                width = (high, low)
            names = []
            while stream[position] != ";":
                item = take()
                if item != ",":
                    names.append(item)
            take()
            if word in ("input", "output", "inout"):
                for name in names:
                    if width is None:
                        ports[name] = word
                    else:
                        high, low = width
                        step = 1 if high >= low else -1
                        for bit in range(low, high + step, step):
                            ports[f"{name}[{bit}]"] = word
            continue
        master = word
        name = take()
        take()
        pins = {}
        while stream[position] != ")":
            if take() != ".":
                continue
            pin = take()
            take()
            if stream[position] == "{":
                take()
                bits = []
                while stream[position] != "}":
                    if stream[position] == ",":
                        take()
                        continue
                    bits.append(net_name())
                take()
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            elif stream[position] != ")":
                pins[pin] = net_name()
            take()
            if stream[position] == ",":
                take()
        take()
        take()
        instances[name] = (master, pins)
    return ports, instances


# pin directions from the Liberty views

def read_directions(paths):
    directions = {}
    cell_pattern = re.compile(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)")
    pin_pattern = re.compile(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{")
    direction_pattern = re.compile(r"\bdirection\s*:\s*(\w+)")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in cell_pattern.finditer(text)]
        for index, (start, cell) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            pins = directions.setdefault(cell, {})
            for match in pin_pattern.finditer(text, start, end):
                found = direction_pattern.search(text, match.end(), end)
                if found:
                    pins[match.group(2)] = found.group(1)
    return directions


def pin_direction(directions, master, pin):
    pins = directions.get(master, {})
    base = pin.split("[")[0]
    if pin in pins:
        return pins[pin]
    return pins.get(base)


# placement from the DEF

def read_def(path):
    places = {}
    masters = collections.Counter()
    die = None
    in_components = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if not in_components:
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += line
            if not line.rstrip().endswith(";"):
                continue
            fields = pending.split()
            pending = ""
            if len(fields) < 3 or fields[0] != "-":
                continue
            name = fields[1].replace("\\", "")
            masters[fields[2]] += 1
            location = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(fields))
            if location:
                places[name] = (int(location.group(1)) / units, int(location.group(2)) / units)
    return places, masters, tuple(value / units for value in die)


def component_names(path, prefix):
    pattern = re.compile(r"^\s*-\s+(" + re.escape(prefix) + r"\d+)\s")
    names = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            match = pattern.match(line)
            if match:
                names.add(match.group(1))
    return names


# connectivity

class Design:
    def __init__(self, ports, instances, directions):
        self.ports = ports
        self.instances = instances
        self.directions = directions
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                direction = pin_direction(directions, master, pin)
                if direction == "output":
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        for port, direction in ports.items():
            if direction == "input":
                self.drivers[port] = (None, port)
            else:
                self.loads[port].append((None, port))

    def master(self, name):
        return self.instances[name][0]

    def is_buffer(self, name):
        return name is not None and self.master(name).startswith(BUFFER_PREFIXES)

    def is_inverter(self, name):
        return name is not None and "INV" in self.master(name)

    def output_net(self, name):
        master, pins = self.instances[name]
        for pin, net in pins.items():
            if pin_direction(self.directions, master, pin) == "output":
                return net
        return None

    def input_net(self, name):
        master, pins = self.instances[name]
        for pin, net in pins.items():
            if pin_direction(self.directions, master, pin) == "input":
                return net
        return None

    def sinks(self, name):
        # loads beyond a chain of buffers and inverters, with the buffers passed
        found = []
        passed = []
        pending = [name]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            passed.append(current)
            net = self.output_net(current)
            for load, pin in self.loads.get(net, []):
                if self.is_buffer(load):
                    pending.append(load)
                else:
                    found.append((load, pin))
        return found, passed

    def source(self, net):
        # driver ahead of a chain of buffers and inverters, and the buffers passed
        passed = []
        for _ in range(256):
            driver = self.drivers.get(net)
            if driver is None:
                return None, None, passed
            name, pin = driver
            if not self.is_buffer(name):
                return name, pin, passed
            passed.append(name)
            net = self.input_net(name)
        return None, None, passed


# classes

def sink_class(design, load, pin):
    if load is None:
        return "output port"
    master = design.master(load)
    if master.startswith("fakeram"):
        return "SRAM input"
    if master.startswith("SDFH"):
        return {"SI": "scan SI", "SE": "scan enable", "D": "flop D"}.get(pin, "flop other")
    if master.startswith("DLL"):
        return "lockup latch D"
    if master.startswith(FLOP_PREFIXES):
        return "flop D" if pin == "D" else "flop other"
    if master.startswith("ICG"):
        return "clock gate enable"
    return "logic"


SINK_ORDER = ["SRAM input", "scan SI", "lockup latch D", "scan enable", "flop D", "flop other",
              "clock gate enable", "output port", "logic"]


def forward_endpoints(design, load, limit=2000):
    # sequential ends reached from a logic gate, for chains that stop on logic
    classes = set()
    ends = set()
    pending = [load]
    seen = set()
    while pending and len(seen) < limit:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        net = design.output_net(current)
        for next_load, pin in design.loads.get(net, []):
            kind = sink_class(design, next_load, pin)
            if kind == "logic" or (next_load is not None and design.is_buffer(next_load)):
                pending.append(next_load)
            else:
                classes.add(kind)
                ends.add(next_load)
    return classes, ends


def unit_of(name):
    if name is None:
        return "ports"
    head = name.split(".")[0]
    return head if head.startswith("u_") else "top level"


def clock_of(design, name):
    net = design.input_net(name)
    for _ in range(64):
        driver = design.drivers.get(net)
        if driver is None:
            return "unknown"
        cell, pin = driver
        if cell is None:
            return pin
        master = design.master(cell)
        if master.startswith("ICG"):
            net = design.instances[cell][1].get("CLK")
        elif master.startswith(BUFFER_PREFIXES):
            net = design.input_net(cell)
        else:
            return "unknown"
    return "unknown"


def classify(synth, final):
    added = [name for name in final.instances if name not in synth.instances]
    removed = [name for name in synth.instances if name not in final.instances]
    scan_enable_cells = set()
    pending = ["scan_en"]
    while pending:
        net = pending.pop()
        for load, pin in final.loads.get(net, []):
            if final.is_buffer(load) and load not in scan_enable_cells:
                scan_enable_cells.add(load)
                pending.append(final.output_net(load))

    classes = {}
    for name in added:
        master = final.master(name)
        if master.startswith("TIE"):
            kind = "tie cell"
        elif name.startswith("scan_lockup_"):
            kind = "scan lockup latch"
        elif re.match(r"scan_out_\d+_buffer$", name):
            kind = "port buffer, scan output"
        elif name.startswith(("clkbuf_", "sram_clock_buffer_", "sram_clock_root")):
            kind = f"clock tree, {clock_of(final, name)}"
        elif re.match(r"(port_buffer|input)\d+$", name):
            kind = "port buffer, input"
        elif re.match(r"output\d+$", name):
            kind = "port buffer, output"
        elif re.match(r"hold\d+$", name):
            kind = "hold buffer"
        elif name in scan_enable_cells:
            kind = "scan_en tree"
        elif re.match(r"(rebuffer|split)\d+$", name):
            kind = "setup repair, buffer" if final.is_buffer(name) else "setup repair, other"
        elif re.match(r"(load_slew|max_cap|max_length|fanout|wire)\d+$", name):
            kind = "electrical repair"
        elif re.match(r"remap\d+$", name):
            kind = "logic rebuilt by setup repair"
        else:
            kind = "other"
        classes[name] = kind
    return added, removed, classes


def hold_endpoints(final, classes):
    # each hold buffer takes the class of the ends that its chain serves
    served = {}
    units = {}
    chains = {}
    for name, kind in classes.items():
        if kind != "hold buffer" or name in served:
            continue
        head = name
        for _ in range(256):
            driver = final.drivers.get(final.input_net(head))
            if driver is None or driver[0] is None or classes.get(driver[0]) != "hold buffer":
                break
            head = driver[0]
        sinks, passed = final.sinks(head)
        kinds = set()
        sink_units = set()
        for load, pin in sinks:
            kind = sink_class(final, load, pin)
            if kind == "logic":
                reached, ends = forward_endpoints(final, load)
                kinds |= {f"{item} through logic" for item in reached} or {"logic"}
                sink_units |= {unit_of(end) for end in ends}
            else:
                kinds.add(kind)
                sink_units.add(unit_of(load))
        order = sorted(kinds, key=lambda item: (SINK_ORDER.index(item.replace(" through logic", "")), item))
        label = order[0] if len(order) == 1 else ("mixed: " + ", ".join(order) if order else "no load")
        unit = sink_units.pop() if len(sink_units) == 1 else "several"
        members = [item for item in passed if classes.get(item) == "hold buffer"]
        chains[head] = (label, unit, members, sinks)
        for item in members:
            served.setdefault(item, label)
            units.setdefault(item, unit)
    return served, units, chains


# scan links

def scan_links(final, classes):
    links = []
    for name, (master, pins) in final.instances.items():
        if not master.startswith("SDFH"):
            continue
        net = pins.get("SI")
        driver, driver_pin, passed = final.source(net)
        holds = [item for item in passed if classes.get(item) == "hold buffer"]
        links.append({"capture": name, "launch": driver, "launch_pin": driver_pin,
                      "buffers": len(passed), "holds": len(holds)})
    return links


def sram_pins(final, classes):
    rows = []
    for name, (master, pins) in final.instances.items():
        if not master.startswith("fakeram"):
            continue
        for pin, net in pins.items():
            if pin_direction(final.directions, master, pin) != "input" or pin == "clk":
                continue
            driver, driver_pin, passed = final.source(net)
            holds = [item for item in passed if classes.get(item) == "hold buffer"]
            rows.append((name, pin, driver, len(holds), len(passed)))
    return rows


# hold ends measured by the timer

def read_ends(path):
    ends = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "link" or len(fields) < 11:
                continue
            values = [float(value) for value in fields[3:9]]
            ends[fields[1]] = dict(zip(("launch", "capture", "credit", "slack", "chain", "without"), values),
                                   start=fields[2], launch_domain=fields[9], capture_domain=fields[10])
    if not ends:
        sys.exit(f"no hold ends in {path}")
    return ends


def bins(values, width, low, high):
    counts = collections.Counter(max(low, min(high, int(value // width) * width)) for value in values)
    return " ".join(f"{key}:{counts[key]}" for key in sorted(counts))


def needed_buffers(record, holds):
    # buffers that the end needs at the delay that its own chain gives per buffer
    if record["without"] >= 0 or holds == 0:
        return 0
    per_buffer = record["chain"] / holds if record["chain"] > 0 else 1.0
    return min(holds, int(-record["without"] // per_buffer) + 1)


def report_ends(final, classes, links, chains, scenes, threshold):
    main_label, main = scenes[0]
    groups = {"SI link": [], "SRAM input": [], "flop D input": []}
    data_pins = set()
    for label, unit, members, sinks in chains.values():
        for load, pin in sinks:
            if sink_class(final, load, pin) == "flop D":
                data_pins.add((load, pin))
    for load, pin in sorted(data_pins):
        driver, driver_pin, passed = final.source(final.instances[load][1][pin])
        holds = sum(1 for item in passed if classes.get(item) == "hold buffer")
        if holds:
            groups["flop D input"].append((f"{load}/{pin}", holds, driver is None))
    for link in links:
        if link["holds"]:
            groups["SI link"].append((f"{link['capture']}/SI", link["holds"], link["launch"] is None))
    for name, (master, pins) in final.instances.items():
        if not master.startswith("fakeram"):
            continue
        for pin, net in pins.items():
            if pin_direction(final.directions, master, pin) != "input" or pin == "clk":
                continue
            driver, driver_pin, passed = final.source(net)
            holds = sum(1 for item in passed if classes.get(item) == "hold buffer")
            if holds:
                groups["SRAM input"].append((f"{name}/{pin}", holds, False))

    for group, members in groups.items():
        measured = [(pin, holds, from_port) for pin, holds, from_port in members if pin in main]
        print(f"{group}s with hold buffers: {len(members)}, measured in {main_label}: {len(measured)}")
        if not measured:
            print()
            continue
        flops = [(pin, holds) for pin, holds, from_port in measured if not from_port and main[pin]["launch"] == main[pin]["launch"]]
        skews = [main[pin]["capture"] - main[pin]["launch"] - main[pin]["credit"] for pin, holds in flops]
        raw = [main[pin]["capture"] - main[pin]["launch"] for pin, holds in flops]
        late = sum(1 for value in skews if value > threshold)
        late_buffers = sum(holds for (pin, holds), value in zip(flops, skews) if value > threshold)
        print(f"  {main_label}: launched by a register {len(flops)}, capture clock later than launch by more than "
              f"{threshold:g} ps after pessimism removal {late} ({late_buffers} buffers), "
              f"before it {sum(1 for value in raw if value > threshold)}")
        print(f"  {main_label}: capture minus launch clock after pessimism removal, 10 ps bins: {bins(skews, 10, -60, 160)}")
        print(f"  {main_label}: capture minus launch clock as arrivals, 10 ps bins: {bins(raw, 10, -60, 160)}")
        print(f"  {main_label}: hold slack now, 5 ps bins: {bins([main[pin]['slack'] for pin, holds, port in measured], 5, -20, 100)}")
        print(f"  {main_label}: hold slack without the chain, 10 ps bins: "
              f"{bins([main[pin]['without'] for pin, holds, port in measured], 10, -200, 100)}")
        domains = collections.Counter((main[pin]["launch_domain"], main[pin]["capture_domain"]) for pin, holds, port in measured)
        print(f"  {main_label}: launch and capture clocks: " + ", ".join(f"{a} to {b} {n}" for (a, b), n in domains.most_common()))
        total = sum(holds for pin, holds, port in measured)
        need = collections.Counter()
        nowhere_links = 0
        nowhere_buffers = 0
        excess = 0
        for pin, holds, port in measured:
            wanted = 0
            for label, ends in scenes:
                record = ends.get(pin)
                if record is None:
                    continue
                count = needed_buffers(record, holds)
                if count:
                    need[label] += 1
                wanted = max(wanted, count)
            if wanted == 0:
                nowhere_links += 1
                nowhere_buffers += holds
            excess += holds - wanted
        for label, ends in scenes:
            print(f"  {label}: ends that fail without their chain {need[label]}")
        print(f"  ends that pass without their chain in every scene: {nowhere_links} with {nowhere_buffers} buffers")
        print(f"  buffers on these ends {total}, beyond what the worst scene needs at the chain's own delay {excess}")
        print()


def report_tree(final, classes, links, tree, final_scene):
    # the same ends on the database that the clock tree stage left, timed as its repair timed them, with the
    # stage's hold buffers and with them taken out
    final_label, final_ends = final_scene
    groups = {"SI link": [f"{link['capture']}/SI" for link in links if link["holds"] and link["launch"] is not None],
              "SRAM input": [f"{macro}/{pin}" for macro, pin, driver, holds, passed in sram_pins(final, classes) if holds]}
    for group, pins in groups.items():
        for label, ends in tree:
            present = [pin for pin in pins if pin in ends]
            slacks = sorted(ends[pin]["slack"] for pin in present)
            quantiles = " ".join(f"{slacks[int(len(slacks) * share)]:.1f}" for share in (0.05, 0.25, 0.5, 0.75, 0.95))
            print(f"{label}: buffered {group}s of the final layout {len(present)}, hold slack at 5/25/50/75/95 % "
                  f"{quantiles} ps, under 3 ps {sum(1 for value in slacks if value < 3)}, "
                  f"under 0 {sum(1 for value in slacks if value < 0)}")
        slacks = sorted(final_ends[pin]["without"] for pin in pins if pin in final_ends)
        quantiles = " ".join(f"{slacks[int(len(slacks) * share)]:.1f}" for share in (0.05, 0.25, 0.5, 0.75, 0.95))
        print(f"{final_label}, final layout, the same {group}s without their chains: hold slack at 5/25/50/75/95 % "
              f"{quantiles} ps, under 3 ps {sum(1 for value in slacks if value < 3)}, "
              f"under 0 {sum(1 for value in slacks if value < 0)}")
        print()


# picture

def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


COLOURS = {"SRAM input": (220, 40, 40), "scan SI": (40, 110, 230), "flop D": (30, 160, 60),
           "flop D through logic": (240, 150, 20)}


def draw(path, die, places, macros, served, scale=2.0):
    x0, y0, x1, y1 = die
    width = int((x1 - x0) * scale) + 1
    height = int((y1 - y0) * scale) + 1
    pixels = bytearray([255]) * (width * height * 3)

    def put(x, y, colour):
        column = int((x - x0) * scale)
        row = height - 1 - int((y - y0) * scale)
        if 0 <= column < width and 0 <= row < height:
            pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)

    for left, bottom, right, top in macros.values():
        for column in range(int(left * scale), int(right * scale)):
            for row in range(int(bottom * scale), int(top * scale)):
                put(column / scale, row / scale, (200, 200, 200))
    for name, kind in served.items():
        if name in places:
            put(*places[name], COLOURS.get(kind, (120, 120, 120)))
    write_png(path, width, height, pixels)


# report

def table(title, rows, header):
    print(title)
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    print("  ".join(str(item).ljust(widths[index]) for index, item in enumerate(header)))
    for row in rows:
        print("  ".join(str(item).ljust(widths[index]) for index, item in enumerate(row)))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/mcr", help="the layout's build folder")
    parser.add_argument("--work", default="build/added", help="folder of the hold ends that tools/hold_ends.sh writes")
    parser.add_argument("--threshold", type=float, default=20.0,
                        help="a scan link needs a buffer where capture is later than launch by more than this (ps)")
    parser.add_argument("--no-ends", action="store_true", help="count the cells only, without the timer's figures")
    parser.add_argument("--links", help="write the SI links with their hold buffer counts here")
    parser.add_argument("--picture", help="PNG of the hold buffers by the end that they serve")
    options = parser.parse_args()

    build = options.build
    options.synth = f"{build}/synth/mcr.v"
    options.final = f"{build}/final/mcr.v"
    options.def_path = f"{build}/final/mcr.def"
    nldm = f"{build}/platform/asap7/lib/NLDM"
    options.liberty = [f"{nldm}/asap7sc7p5t_*_LVT_FF_nldm_2*.lib*", f"{nldm}/fakeram_256x64.lib"]
    options.stage = [f"clock tree={build}/cts/mcr.def", f"global route={build}/grt/mcr.def",
                     f"detailed route={build}/route/mcr.def", f"ECO={build}/eco/mcr.def"]
    options.ends = [] if options.no_ends else [f"{mode} {corner}={options.work}/ends_{mode}_{corner}.tsv"
                                                for mode in ("shift", "func") for corner in ("FF", "SS")]
    options.ends_tree = [] if options.no_ends else [
        f"clock tree stage{kind}, func {corner}={options.work}/ends_tree{bare}_func_{corner}.tsv"
        for bare, kind in (("", ""), ("_bare", " without its hold buffers")) for corner in ("FF", "SS")]

    libraries = []
    for item in options.liberty:
        libraries.extend(sorted(glob.glob(item)) or [item])
    for path in libraries + [options.synth, options.final, options.def_path]:
        if not os.path.isfile(path):
            sys.exit(f"missing input {path}")
    directions = read_directions(libraries)
    synth = Design(*read_netlist(options.synth), directions)
    final = Design(*read_netlist(options.final), directions)
    unknown = sorted({master for master, pins in final.instances.values() if master not in directions})
    if unknown:
        sys.exit(f"no Liberty view for {', '.join(unknown[:5])}")
    places, def_masters, die = read_def(options.def_path)

    added, removed, classes = classify(synth, final)
    served, units, chains = hold_endpoints(final, classes)

    # counts by class
    print(f"synthesized cells {len(synth.instances)}, final netlist cells {len(final.instances)}, "
          f"difference {len(final.instances) - len(synth.instances)}")
    physical = collections.Counter()
    for master, count in def_masters.items():
        if master.startswith(("FILLER", "DECAP")):
            physical["fill and decap"] += count
        elif master.startswith("TAPCELL"):
            physical["tap"] += count
    print(f"DEF components {sum(def_masters.values())}: fill and decap {physical['fill and decap']}, "
          f"taps {physical['tap']}, others {sum(def_masters.values()) - sum(physical.values())}")
    print()
    counts = collections.Counter()
    for name, kind in classes.items():
        counts[kind if kind != "hold buffer" else f"hold buffer, {served.get(name, 'no chain')}"] += 1
    rows = sorted(counts.items(), key=lambda item: -item[1])
    removed_counts = collections.Counter()
    for name in removed:
        master = synth.master(name)
        if master.startswith("TIE"):
            removed_counts["tie cell"] += 1
        elif master.startswith(BUFFER_PREFIXES):
            removed_counts["buffer or inverter"] += 1
        else:
            removed_counts["logic"] += 1
    table("added cells by class", [(kind, count) for kind, count in rows] + [("added in all", len(added))],
          ("class", "cells"))
    table("synthesized cells no longer in the layout", sorted(removed_counts.items(), key=lambda item: -item[1])
          + [("removed in all", len(removed))], ("class", "cells"))
    masters = collections.Counter(final.master(name) for name, kind in classes.items() if kind == "hold buffer")
    table("hold buffer cells", masters.most_common(), ("cell", "count"))

    # stage that added each hold buffer
    if options.stage:
        first_stage = {}
        for item in options.stage:
            label, path = item.split("=", 1)
            if not os.path.isfile(path):
                sys.exit(f"missing input {path}")
            for name in component_names(path, "hold"):
                first_stage.setdefault(name, label)
        stage_counts = collections.defaultdict(collections.Counter)
        for name, kind in classes.items():
            if kind == "hold buffer":
                stage_counts[first_stage.get(name, "not found")][served.get(name, "no chain")] += 1
        columns = [kind for kind, count in collections.Counter(served.values()).most_common()]
        rows = [[stage] + [stage_counts[stage][kind] for kind in columns] + [sum(stage_counts[stage].values())]
                for stage in [item.split("=", 1)[0] for item in options.stage] + ["not found"] if stage in stage_counts]
        table("hold buffers of the final layout by the stage that added them", rows, ["stage"] + columns + ["all"])

    # per unit
    unit_counts = collections.defaultdict(collections.Counter)
    for name, kind in classes.items():
        if kind == "hold buffer":
            unit_counts[units.get(name, "several")][served.get(name, "no chain")] += 1
    columns = [kind for kind, count in collections.Counter(served.values()).most_common()]
    rows = []
    for unit in sorted(unit_counts, key=lambda item: -sum(unit_counts[item].values())):
        rows.append([unit] + [unit_counts[unit][kind] for kind in columns] + [sum(unit_counts[unit].values())])
    table("hold buffers by unit of the end served", rows, ["unit"] + columns + ["all"])

    # chain lengths
    lengths = collections.defaultdict(collections.Counter)
    for head, (label, unit, members, sinks) in chains.items():
        lengths[label][len(members)] += 1
    rows = []
    for label, histogram in sorted(lengths.items(), key=lambda item: -sum(k * v for k, v in item[1].items())):
        total = sum(histogram.values())
        buffers = sum(k * v for k, v in histogram.items())
        rows.append((label, total, buffers, f"{buffers / total:.2f}", max(histogram)))
    table("hold chains", rows, ("end served", "chains", "buffers", "per chain", "longest"))

    # SRAM inputs
    pins = sram_pins(final, classes)
    by_pin = collections.defaultdict(collections.Counter)
    for macro, pin, driver, holds, passed in pins:
        by_pin[pin.split("[")[0]][holds] += 1
    rows = []
    for pin, histogram in sorted(by_pin.items()):
        total = sum(histogram.values())
        buffered = total - histogram[0]
        rows.append((pin, total, buffered, sum(k * v for k, v in histogram.items()),
                     " ".join(f"{k}:{v}" for k, v in sorted(histogram.items()))))
    rows.append(("all", len(pins), sum(1 for row in pins if row[3]), sum(row[3] for row in pins), ""))
    table("SRAM input pins", rows, ("pin", "pins", "with hold buffers", "hold buffers", "buffers a pin:pins"))

    # SI links
    links = scan_links(final, classes)
    launch_kinds = collections.Counter()
    histogram = collections.Counter()
    for link in links:
        histogram[link["holds"]] += 1
        if link["holds"]:
            launch = link["launch"]
            kind = "scan input port" if launch is None else final.master(launch).split("_")[0]
            launch_kinds[kind] += 1
    buffered = [link for link in links if link["holds"]]
    print(f"SI links {len(links)}, with hold buffers {len(buffered)}, hold buffers on them "
          f"{sum(link['holds'] for link in buffered)}")
    print("hold buffers a link:links " + " ".join(f"{k}:{v}" for k, v in sorted(histogram.items())))
    print("launch of the buffered links: " + ", ".join(f"{k} {v}" for k, v in launch_kinds.most_common()))
    print()
    if options.links:
        with open(options.links, "w") as handle:
            for link in links:
                handle.write(f"{link['capture']}\t{link['launch']}\t{link['holds']}\n")

    if options.ends:
        scenes = []
        for item in options.ends:
            label, path = item.split("=", 1)
            if not os.path.isfile(path):
                sys.exit(f"missing input {path}")
            scenes.append((label, read_ends(path)))
        report_ends(final, classes, links, chains, scenes, options.threshold)
        tree = []
        for item in options.ends_tree:
            label, path = item.split("=", 1)
            if not os.path.isfile(path):
                sys.exit(f"missing input {path}")
            tree.append((label, read_ends(path)))
        report_tree(final, classes, links, tree, scenes[0])

    if options.picture:
        lef = f"{build}/platform/asap7/lef/fakeram_256x64.lef"
        with open(lef) as handle:
            width, height = (float(value) for value in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read()).groups())
        macros = {}
        for name, (master, pins) in final.instances.items():
            if master.startswith("fakeram") and name in places:
                x, y = places[name]
                macros[name] = (x, y, x + width, y + height)
        draw(options.picture, die, places, macros, served)
        print(f"picture {options.picture}")


if __name__ == "__main__":
    main()
