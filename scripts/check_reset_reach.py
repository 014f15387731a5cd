#!/usr/bin/env python3
"""Reset assertion reach in a synthesized netlist.

Every flip-flop with an asynchronous clear or preset belongs to the reset port that drives that pin. From
the outputs of those flip-flops the check walks forward through combinational cells to the first
sequential inputs, and evaluates each such data input with the reset asserted, the synchronizers of that
reset in their asserted state and every other signal unknown. An input that the reset does not force to
a constant belongs to state that the reset does not clear, and fails the check, as does a clock pin or a
memory input on the way. A flip-flop that the reset clears but whose data input the walk reached may hold
a wrong value for one cycle, so its output is followed once more into other clock domains, where a
sequential input that the same reset does not clear fails too.
"""

import argparse
import collections
import glob
import gzip
import re
import sys

from check_common import CheckFailure, need_file, run

X = 2


# liberty

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


class Cell:

    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.macro = False
        self.clocks = set()
        self.data = set()
        self.asserted = {}
        self.state = None


GROUP = re.compile(r"\b(cell|pin|bus|ff|latch|statetable)\s*\(\s*\"?([^\")]*)\"?\s*\)")


def read_liberty(paths, cells):
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
        marks = list(GROUP.finditer(text))
        cell = None
        for index, mark in enumerate(marks):
            kind, name = mark.group(1), mark.group(2).strip()
            end = marks[index + 1].start() if index + 1 < len(marks) else len(text)
            body = text[mark.end():end]
            if kind == "cell":
                cell = cells.setdefault(name, Cell(name))
                if "clock_gating_integrated_cell" in body:
                    cell.sequential = True
                continue
            if cell is None:
                continue
            if kind in ("ff", "latch"):
                cell.sequential = True
                variables = [part.strip() for part in name.split(",")]
                clocked = re.search(r"\b(clocked_on|enable)\s*:\s*\"([^\"]*)\"", body)
                if clocked:
                    cell.clocks.update(re.findall(r"\w+", clocked.group(2)))
                following = re.search(r"\b(next_state|data_in)\s*:\s*\"([^\"]*)\"", body)
                if following:
                    cell.data.update(re.findall(r"[A-Za-z_]\w*", following.group(2)))
                for attribute, value in (("preset", 1), ("clear", 0)):
                    found = re.search(r"\b%s\s*:\s*\"([^\"]*)\"" % attribute, body)
                    if found:
                        for pin in re.findall(r"[A-Za-z_]\w*", found.group(1)):
                            cell.asserted[pin] = {variables[0]: value, variables[1]: 1 - value}
                cell.state = variables
                continue
            if kind == "statetable":
                cell.sequential = True
                continue
            direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
            if not direction:
                continue
            if direction.group(1) == "input":
                cell.inputs.append(name)
            elif direction.group(1) == "output":
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
                cell.outputs[name] = parse_function(function.group(1)) if function else None
                if kind == "bus":
                    cell.macro = True
    for cell in cells.values():
        if cell.outputs and any(function is None for function in cell.outputs.values()):
            cell.sequential = True
            cell.macro = cell.macro or not cell.state


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise CheckFailure(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position[0] != len(tokens):
        raise CheckFailure(f"unparsed function {text!r}")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "var":
        return values.get(node[1], X)
    if kind == "not":
        value = evaluate(node[1], values)
        return X if value == X else 1 - value
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else X
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return 0 if left == 0 and right == 0 else X
    if left == X or right == X:
        return X
    return left ^ right


# netlist

class Instance:

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"


def split_nets(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise CheckFailure(f"unparsed concatenation {text[:60]}")
        return [net for part in text[1:-1].split(",") for net in split_nets(part)]
    if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", text):
        base = 2 if "'b" in text else 16
        width, digits = text.split("'")
        bits = bin(int(digits[1:], base))[2:].zfill(int(width))
        return ["1'b" + bit for bit in bits]
    if not re.fullmatch(IDENTIFIER, text):
        raise CheckFailure(f"unparsed net {text[:60]}")
    return [net_name(text)]


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        head, _, tail = text[1:].partition(" ")
        return head + tail.strip()
    return re.sub(r"\s+", "", text)


def read_netlist(path, cells, top):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        raise CheckFailure(f"no module {top} in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\]\s*)?([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if re.search(r"\bassign\b", body):
        raise CheckFailure("assign statements are not read; the check takes a mapped netlist without them")
    instances = []
    statement = re.compile(r"(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S)
    for match in statement.finditer(body):
        cell_name = match.group(1)
        if cell_name in ("input", "output", "wire", "module"):
            continue
        if cell_name not in cells:
            raise CheckFailure(f"cell {cell_name} of {net_name(match.group(2))} is in no library read")
        cell = cells[cell_name]
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
            nets = split_nets(nets)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        instances.append(Instance(cell, net_name(match.group(2)), pins))
    if not instances:
        raise CheckFailure(f"no cells in module {top}")
    return ports, instances


def pin_base(pin):
    return pin.split("[")[0]


# reach

class Design:

    def __init__(self, ports, instances):
        self.ports = ports
        self.instances = instances
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for instance in instances:
            for pin, net in instance.pins.items():
                if pin_base(pin) in instance.cell.outputs:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        self.roots = {}

    def clock_root(self, net, depth=0):
        if net in self.roots:
            return self.roots[net]
        root = net
        if net in self.driver and depth < 64:
            instance, _ = self.driver[net]
            sources = [value for pin, value in instance.pins.items()
                       if pin_base(pin) not in instance.cell.outputs and pin not in ("SE", "ENA")]
            if len(sources) == 1:
                root = self.clock_root(sources[0], depth + 1)
        self.roots[net] = root
        return root


def async_pins(instance):
    return [pin for pin in instance.pins if pin in instance.cell.asserted and not instance.pins[pin].startswith("1'b")]


def reset_sources(design, net, seen):
    if net in seen:
        return set()
    seen.add(net)
    if design.ports.get(net) == "input":
        return {net}
    if net not in design.driver:
        return set()
    instance, _ = design.driver[net]
    found = set()
    if instance.cell.sequential:
        for pin in async_pins(instance):
            found |= reset_sources(design, instance.pins[pin], seen)
        return found
    for pin, source in instance.pins.items():
        if pin_base(pin) not in instance.cell.outputs:
            found |= reset_sources(design, source, seen)
    return found


class Values:

    def __init__(self, design, known):
        self.design = design
        self.known = dict(known)

    def net(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.known:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.known[current] = int(current[-1])
                stack.pop()
                continue
            if current not in self.design.driver:
                self.known[current] = X
                stack.pop()
                continue
            instance, pin = self.design.driver[current]
            if instance.cell.sequential:
                self.known[current] = X
                stack.pop()
                continue
            inputs = {name: instance.pins[name] for name in instance.cell.inputs if name in instance.pins}
            missing = [source for source in inputs.values() if source not in self.known and not source.startswith("1'b")]
            if missing:
                stack.extend(missing)
                continue
            values = {name: self.known.get(source, int(source[-1]) if source.startswith("1'b") else X)
                      for name, source in inputs.items()}
            self.known[current] = evaluate(instance.cell.outputs[pin_base(pin)], values)
            stack.pop()
        return self.known[net]


def walk(design, starts):
    reached = collections.defaultdict(set)
    seen = set(starts)
    queue = collections.deque(starts)
    while queue:
        net = queue.popleft()
        for instance, pin in design.loads.get(net, []):
            if instance.cell.sequential:
                reached[instance].add(pin)
                continue
            for out_pin, out_net in instance.pins.items():
                if pin_base(out_pin) in instance.cell.outputs and out_net not in seen:
                    seen.add(out_net)
                    queue.append(out_net)
    return reached


def judge(design, reset, synchronizers, values, instance, pins):
    cell = instance.cell
    if instance in synchronizers:
        return None
    findings = []
    for pin in sorted(pins):
        base = pin_base(pin)
        if cell.macro:
            findings.append(f"memory input {pin}")
        elif base in cell.clocks or base == "CLK":
            findings.append(f"clock pin {pin}")
        elif base in cell.asserted:
            findings.append(f"asynchronous pin {pin} of another reset")
        elif base in ("SE", "SI"):
            findings.append(f"scan pin {pin}")
        elif values.net(instance.pins[pin]) == X:
            findings.append(f"data pin {pin} not forced by the reset")
    return findings


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="file or glob, repeatable")
    parser.add_argument("--top", default="mcr")
    parser.add_argument("--reset", action="append", required=True, help="active-low reset port, repeatable")
    arguments = parser.parse_args()

    def check():
        paths = sorted({path for pattern in arguments.liberty for path in glob.glob(pattern)})
        if not paths:
            raise CheckFailure(f"no Liberty file matches {arguments.liberty}")
        cells = {}
        read_liberty(paths, cells)
        ports, instances = read_netlist(need_file(arguments.netlist), cells, arguments.top)
        design = Design(ports, instances)
        for reset in arguments.reset:
            if ports.get(reset) != "input":
                raise CheckFailure(f"reset {reset} is no input port of {arguments.top}")

        groups = collections.defaultdict(set)
        for instance in instances:
            for pin in async_pins(instance):
                for source in reset_sources(design, instance.pins[pin], set()):
                    groups[source].add(instance)
        table = []
        failed = 0
        summary = []
        for reset in arguments.reset:
            synchronizers = groups.get(reset, set())
            if not synchronizers:
                raise CheckFailure(f"no asynchronously cleared flip-flop follows {reset}")
            known = {reset: 0}
            starts = []
            for instance in synchronizers:
                for pin in async_pins(instance):
                    if reset in reset_sources(design, instance.pins[pin], set()):
                        state = instance.cell.asserted[pin]
                for out_pin, function in instance.cell.outputs.items():
                    net = instance.pins.get(out_pin)
                    if net:
                        known[net] = evaluate(function, state)
                        starts.append(net)
            values = Values(design, known)
            reached = walk(design, starts)
            first = []
            cleared = []
            for instance, pins in sorted(reached.items(), key=lambda item: item[0].name):
                findings = judge(design, reset, synchronizers, values, instance, pins)
                if findings is None:
                    continue
                if findings:
                    first.append((instance, findings))
                else:
                    cleared.append(instance)

            # a cleared flop that the walk reached, followed once into other clock domains
            crossing = []
            judged = {instance for instance, _ in first} | set(synchronizers)
            for source in cleared:
                clock = source.pins.get(next(iter(sorted(source.cell.clocks)), "CLK"), "")
                domain = design.clock_root(clock)
                outputs = [net for pin, net in source.pins.items() if pin_base(pin) in source.cell.outputs]
                for instance, pins in walk(design, outputs).items():
                    if instance in judged:
                        continue
                    other = instance.pins.get(next(iter(sorted(instance.cell.clocks)), "CLK"), "")
                    if instance.cell.macro or design.clock_root(other) == domain:
                        continue
                    findings = judge(design, reset, synchronizers, values, instance, pins)
                    if findings:
                        judged.add(instance)
                        crossing.append((instance, [f"{text}, through {source.name} on {domain}" for text in findings]))

            summary.append(f"{reset}: {len(synchronizers)} synchronizer flops, {len(reached)} sequential cells "
                           f"reached, {len(first)} not cleared, {len(crossing)} in other domains")
            for instance, findings in first + crossing:
                failed += 1
                for text in findings:
                    table.append((reset, instance.name, instance.cell.name, text))
        if table:
            table.insert(0, ("reset", "cell", "master", "finding"))
        return failed == 0, "; ".join(summary), table

    run("reset reach", check, timeout=1200)


if __name__ == "__main__":
    main()
