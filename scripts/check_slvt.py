#!/usr/bin/env python3
import argparse
import collections
import os
import re

from check_common import CheckFailure, def_statements, need_file, run

LIMIT = 0.25
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "endspecify", "initial",
            "always", "generate", "endgenerate", "genvar", "timeunit", "timeprecision", "integer"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*(?:\[[^\]]*\]\s*)?\(", re.S)


def netlist_cells(path, top):
    with open(need_file(path)) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(rf"\bmodule\s+({IDENTIFIER})(.*?)\bendmodule\b", text, re.S):
        counts = collections.Counter()
        for statement in match.group(2).split(";")[1:]:
            statement = statement.strip()
            if not statement or statement.split(None, 1)[0] in KEYWORDS or statement.startswith(("`", "(*")):
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise CheckFailure(f"unparsed netlist statement: {statement[:80]}")
            counts[instance.group(1)] += 1
        modules[match.group(1)] = counts
    if not modules:
        raise CheckFailure(f"{path}: no module")
    if top is None:
        used = {cell for counts in modules.values() for cell in counts}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise CheckFailure(f"{path}: give --top, the netlist has tops {' '.join(tops[:5])}")
        top = tops[0]
    if top not in modules:
        raise CheckFailure(f"{path}: no module {top}")

    def flatten(name, depth):
        if depth > 100:
            raise CheckFailure(f"module {name} instantiates itself")
        leaves = collections.Counter()
        for cell, count in modules[name].items():
            if cell in modules:
                for leaf, inner in flatten(cell, depth + 1).items():
                    leaves[leaf] += count * inner
            else:
                leaves[cell] += count
        return leaves

    return flatten(top, 0), top


def def_cells(path):
    counts = collections.Counter()
    for section, tokens in def_statements(path):
        if section == "COMPONENTS":
            if len(tokens) < 3 or tokens[0] != "-":
                raise CheckFailure(f"unparsed component: {' '.join(tokens)[:80]}")
            counts[tokens[2]] += 1
    if not counts:
        raise CheckFailure(f"{path}: no component")
    return counts


def flavour(cell):
    found = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", cell)
    return found.group(1) if found else "other"


def main():
    parser = argparse.ArgumentParser(description="share of SLVT instances")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--def", dest="def_path")
    parser.add_argument("--top")
    options = parser.parse_args()

    def body():
        if options.netlist:
            counts, top = netlist_cells(options.netlist, options.top)
            origin = f"netlist {os.path.basename(options.netlist)}, top {top}"
        else:
            counts = def_cells(options.def_path)
            origin = f"DEF {os.path.basename(options.def_path)}"
        physical = sum(count for cell, count in counts.items() if PHYSICAL.match(cell))
        flavours = collections.Counter()
        for cell, count in counts.items():
            if not PHYSICAL.match(cell):
                flavours[flavour(cell)] += count
        total = sum(flavours.values())
        if total == 0:
            raise CheckFailure("no instance to count")
        share = flavours["SL"] / total
        rows = [("flavour", "instances", "share")]
        for name, label in (("SL", "SLVT (_SL)"), ("L", "LVT (_L)"), ("R", "RVT (_R)"), ("SRAM", "SRAM (_SRAM)"),
                            ("other", "macros and others")):
            rows.append((label, flavours[name], f"{100 * flavours[name] / total:.2f}%"))
        rows.append(("counted", total, "100.00%"))
        rows.append(("taps, fill, decap (not counted)", physical, ""))
        summary = f"SLVT {100 * share:.2f}% of {total} instances, limit {100 * LIMIT:.0f}%, {origin}"
        return share <= LIMIT, summary, rows

    run("slvt", body)


if __name__ == "__main__":
    main()
